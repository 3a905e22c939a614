// ----------------------------------------------------------------------------
// seaway_rls_sequencer.sv  RLS update chains, operands and result writes
// ----------------------------------------------------------------------------
module seaway_rls_sequencer #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [15:0]               cfg_lambda,
  input  logic [15:0]               cfg_lambda_inv,
  input  logic [15:0]               cfg_p_init,
  input  logic [15:0]               cfg_p_ceiling,
  input  logic                      init_busy,

  input  logic [2:0]                pending,
  input  logic [2:0][2:0]           pending_slot,
  input  logic                      observation_write,
  input  logic [1:0]                observation_subband,
  input  logic [127:0]              observation_data,
  output logic                      observation_taken,
  output logic                      take_valid,
  output logic [1:0]                take_subband,

  output logic                      probe_read_valid,
  output logic [2:0]                probe_read_slot,
  output logic [3:0]                probe_read_word,
  input  logic                      probe_read_grant,
  input  logic [63:0]               probe_read_data,
  output logic [7:0]                probe_release,

  output logic [3:0]                request_ce,
  output logic [3:0]                request_we,
  output logic [3:0][7:0]           request_addr,
  output logic [3:0][127:0]         request_wdata,
  input  logic [3:0][127:0]         memory_rdata,

  output logic                      rls_req,
  output logic [LANES-1:0][31:0]    rls_a,
  output logic [LANES-1:0][31:0]    rls_b,
  output logic                      rls_conj,
  output logic                      rls_neg,
  output logic                      rls_start,
  output logic                      rls_last,
  output logic [1:0]                rls_preload_sel,
  output logic [7:0]                rls_tag,
  output logic [LANES-1:0][95:0]    rls_preload,
  input  logic                      rls_take,
  input  logic                      rls_res_valid,
  input  logic [LANES-1:0][95:0]    rls_res,
  input  logic [7:0]                rls_res_tag,
  input  logic [7:0]                rls_next_tag,

  output logic                      cw_valid,
  input  logic                      cw_ready,
  output logic [1:0]                cw_subband,
  output logic [3:0]                cw_word,
  output logic [255:0]              cw_data,
  input  logic [2:0]                slot_free,
  output logic                      cup_req,
  output logic [1:0]                cup_req_subband,

  output logic                      evt_update_done,
  output logic                      evt_p_saturated,
  output logic                      active,
  output logic                      step_issued
);

  // ==========================================================================
  // Steps, result codes and clamps
  // ==========================================================================

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_U,
    STEP_S,
    STEP_E,
    STEP_K,
    STEP_V,
    STEP_C,
    STEP_WRITE,
    STEP_P,
    STEP_FINISH
  } step_t;

  localparam logic [2:0] CODE_U = 3'd0;
  localparam logic [2:0] CODE_S = 3'd1;
  localparam logic [2:0] CODE_E = 3'd2;
  localparam logic [2:0] CODE_K = 3'd3;
  localparam logic [2:0] CODE_V = 3'd4;
  localparam logic [2:0] CODE_C = 3'd5;
  localparam logic [2:0] CODE_P = 3'd6;

  localparam logic [2:0] CLAMP_S16       = 3'd0;
  localparam logic [2:0] CLAMP_SYMMETRIC = 3'd1;
  localparam logic [2:0] CLAMP_DIAGONAL  = 3'd2;
  localparam logic [2:0] CLAMP_NONE      = 3'd4;

  // Spare words 240 to 247: u and v in memory 1, k in memory 0 and the
  // matched observation of each subband in memory 2
  localparam logic [4:0] SCRATCH_BASE = 5'b11110;

  localparam logic [47:0] DENOMINATOR_FLOOR = 48'd1 << 20;

  // Lane C from bits 31:14 of full C: S16(R(Cf, 15))
  function automatic logic [15:0] lane_value(input logic [17:0] upper);
    logic [17:0] sum;
    sum = {upper[17], upper[17:1]} + 18'(upper[0]);
    if (sum[17:15] == 3'b000 || sum[17:15] == 3'b111) begin
      lane_value = sum[15:0];
    end else if (sum[17]) begin
      lane_value = 16'h8000;
    end else begin
      lane_value = 16'h7fff;
    end
  endfunction

  function automatic logic [31:0] conjugate(input logic [31:0] value);
    conjugate = {16'(-value[31:16]), value[15:0]};
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Update state
  step_t            step;
  step_t            step_next;
  logic             advance;
  logic [1:0]       subband;
  logic [2:0]       subband_select;
  logic [2:0]       probe_slot;
  logic [2:0][3:0]  pexp;
  logic [2:0][15:0] dmax;
  logic [3:0]       pexp_now;
  logic [15:0]      dmax_now;
  logic [15:0]      dmax_new;
  logic [4:0]       p_shift_less_one;
  logic             saturated;
  logic [16:0]      ceiling_guess;
  logic [16:0]      ceiling_test;
  logic             ceiling_low;
  logic [31:0]      error [4];

  // Beat counters
  logic       issue_done;
  logic [8:0] beat;
  logic [2:0] issue_row;
  logic [2:0] issue_column;

  // Lockstep stream of P and C words from all four memories
  logic                  state_want;
  logic                  state_read_valid;
  logic                  state_taken;
  logic                  state_valid;
  logic [511:0]          state_word;
  logic [3:0][127:0]     state_head;
  logic                  state_pop;
  logic [5:0]            state_count;
  logic [5:0]            state_total;
  logic                  state_end;
  logic [2:0]            state_row;
  logic [2:0]            state_column;
  logic [3:0][1:0][15:0] head_lane_i;
  logic [3:0][1:0][15:0] head_lane_q;

  // Probe stream from the probe buffer
  logic        probe_want;
  logic        probe_valid;
  logic [63:0] probe_head;
  logic        probe_pop;
  logic [7:0]  probe_count;
  logic [7:0]  probe_total;
  logic        probe_end;

  // u and v stream from memory 1
  logic         vector_want;
  logic         vector_read_valid;
  logic         vector_taken;
  logic         vector_valid;
  logic [127:0] vector_head;
  logic         vector_pop;
  logic [5:0]   vector_count;
  logic [5:0]   vector_total;
  logic         vector_end;
  logic [2:0]   vector_row;
  logic [2:0]   vector_column;

  // k stream from memory 0
  logic         gain_want;
  logic         gain_read_valid;
  logic         gain_taken;
  logic         gain_valid;
  logic [127:0] gain_head;
  logic         gain_pop;
  logic [3:0]   gain_count;
  logic         gain_end;

  // Result writes
  logic [3:0][127:0] assembly;
  logic              write_c;
  logic              write_direct;
  logic              write_transposed;
  logic              write_scratch;
  logic              scratch_memory;
  logic [2:0]        scratch_word;
  logic [3:0]        write_word;
  logic [2:0]        write_row;
  logic [2:0]        write_column;
  logic              write_diagonal;
  logic              write_state;
  logic [2:0]        result_row;
  logic [2:0]        result_column;

  // Lane C to the idle slot
  logic       cw_full;
  logic       cw_load;
  logic [3:0] write_count;
  logic       writes_done;

  // Beat output stage
  logic                   beat_ok;
  logic                   beat_load;
  logic                   rounded_end;
  logic                   error_entry;
  logic                   beat_final;
  logic [LANES-1:0][31:0] beat_a;
  logic [31:0]            beat_b;
  logic                   beat_conj;
  logic                   beat_neg;
  logic                   beat_start;
  logic                   beat_last;
  logic [1:0]             beat_sel;
  logic [7:0]             beat_tag;
  logic [LANES-1:0][95:0] beat_preload;
  logic                   beat_state_pop;
  logic                   beat_probe_pop;
  logic                   beat_vector_pop;
  logic                   beat_gain_pop;
  logic [31:0]            operand_b;
  logic [4:0]             outstanding;

  // Results
  logic                        unit_arrival;
  logic                        c_arrival;
  logic                        second_half;
  logic [2:0]                  unit_code;
  logic [3:0]                  unit_index;
  logic [LANES-1:0][4:0]       shift_next;
  logic [LANES-1:0][2:0]       clamp_next;
  logic [LANES-1:0][4:0]       round_shift;
  logic [LANES-1:0][2:0]       round_clamp;
  logic [LANES-1:0][47:0]      quadrature;
  logic [LANES-1:0][16:0]      rounded;
  logic [LANES-1:0]            clipped;
  logic [LANES-1:0][16:0]      in_phase;
  logic [LANES-1:0]            in_phase_clip;
  logic [LANES-1:0][1:0][31:0] c_value;
  logic [LANES-1:0][1:0]       c_clipped;
  logic [LANES-1:0][31:0]      rounded_word;
  logic [3:0]                  result_valid;
  logic [3:0][7:0]             result_tag;
  logic [2:0]                  result_code;
  logic [3:0]                  result_index;
  logic                        results_idle;

  // Reciprocal
  logic        denominator_capture;
  logic [47:0] denominator;
  logic        normalizing;
  logic [5:0]  bit_length;
  logic [4:0]  k_shift_less_one;
  logic        divider_start;
  logic        divider_busy;
  logic        divider_done;
  logic [15:0] quotient;
  logic [15:0] reciprocal;
  logic        reciprocal_valid;

  // ==========================================================================
  // Subband selects
  // ==========================================================================

  // Subband 3 never occurs and selects nothing
  assign subband_select = 3'(4'b0001 << subband);

  always_comb begin
    pexp_now    = '0;
    dmax_now    = '0;
    for (int band = 0; band < 3; band++) begin
      if (subband_select[band]) begin
        pexp_now    = pexp[band];
        dmax_now    = dmax[band];
      end
    end
  end

  // ==========================================================================
  // Step control
  // ==========================================================================

  assign results_idle = (outstanding == 5'd0) & ~rls_req & ~(|result_valid) & ~rls_res_valid
                        & ~write_state & ~write_scratch & ~normalizing & ~divider_busy;

  always_comb begin
    case (step)
      STEP_IDLE:  step_next = (!init_busy && pending != 3'b000) ? STEP_U : STEP_IDLE;
      STEP_U:     step_next = (issue_done && results_idle) ? STEP_S : STEP_U;
      STEP_S:     step_next = issue_done ? STEP_E : STEP_S;
      STEP_E:     step_next = (issue_done && reciprocal_valid) ? STEP_K : STEP_E;
      STEP_K:     step_next = issue_done ? STEP_V : STEP_K;
      STEP_V:     step_next = (issue_done && results_idle) ? STEP_C : STEP_V;
      STEP_C:     step_next = (issue_done && results_idle) ? STEP_WRITE : STEP_C;
      STEP_WRITE: step_next = writes_done ? STEP_P : STEP_WRITE;
      STEP_P:     step_next = (issue_done && results_idle) ? STEP_FINISH : STEP_P;
      default:    step_next = STEP_IDLE;
    endcase
  end

  assign advance = (step_next != step);

  // 4g is compared only when g itself is within the 16-bit ceiling
  assign ceiling_test = {ceiling_guess[14:0], 2'b00};
  assign ceiling_low  = (ceiling_guess[16:15] == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step             <= STEP_IDLE;
      subband          <= '0;
      probe_slot       <= '0;
      take_valid       <= 1'b0;
      take_subband     <= '0;
      probe_release    <= '0;
      pexp             <= '0;
      dmax             <= {3{cfg_p_init}};
      p_shift_less_one <= 5'd13;
      evt_update_done  <= 1'b0;
      evt_p_saturated  <= 1'b0;
    end else begin
      step            <= step_next;
      take_valid      <= 1'b0;
      probe_release   <= '0;
      evt_update_done <= 1'b0;
      evt_p_saturated <= 1'b0;

      // Lowest pending subband first
      if (step == STEP_IDLE && advance) begin
        take_valid   <= 1'b1;
        subband      <= pending[0] ? 2'd0 : (pending[1] ? 2'd1 : 2'd2);
        take_subband <= pending[0] ? 2'd0 : (pending[1] ? 2'd1 : 2'd2);
        probe_slot   <= pending[0] ? pending_slot[0] : (pending[1] ? pending_slot[1] : pending_slot[2]);
      end

      // The E chain is the last reader of the probe vector
      if (step == STEP_E && advance) begin
        probe_release[probe_slot] <= 1'b1;
      end

      // The P shift is fixed before the first P beat
      if (step == STEP_WRITE && advance) begin
        for (int band = 0; band < 3; band++) begin
          if (subband_select[band]) begin
            if (ceiling_guess > {1'b0, cfg_p_ceiling}) begin
              pexp[band] <= (pexp_now != 4'd0) ? pexp_now - 4'd1 : 4'd0;
            end else if (ceiling_low && ceiling_test <= {1'b0, cfg_p_ceiling} && pexp_now != 4'd15) begin
              pexp[band] <= pexp_now + 4'd1;
            end
          end
        end
        if (ceiling_guess > {1'b0, cfg_p_ceiling}) begin
          p_shift_less_one <= 5'd14;
        end else if (ceiling_low && ceiling_test <= {1'b0, cfg_p_ceiling} && pexp_now != 4'd15) begin
          p_shift_less_one <= 5'd12;
        end else begin
          p_shift_less_one <= 5'd13;
        end
      end

      if (step == STEP_P && advance) begin
        for (int band = 0; band < 3; band++) begin
          if (subband_select[band]) begin
            dmax[band] <= dmax_new;
          end
        end
      end

      if (step == STEP_FINISH) begin
        evt_update_done <= 1'b1;
        evt_p_saturated <= saturated;
      end
    end
  end

  assign active      = (step != STEP_IDLE);
  assign step_issued = issue_done;

  // ==========================================================================
  // Read streams
  // ==========================================================================

  // Words each step reads, less one
  always_comb begin
    state_total  = 6'd15;
    probe_total  = 8'd15;
    vector_total = 6'd7;
    case (step)
      STEP_U: begin
        state_total = 6'd63;
        probe_total = 8'd127;
      end
      STEP_E: begin
        state_total = 6'd16;
      end
      STEP_P: begin
        state_total  = 6'd35;
        vector_total = 6'd35;
      end
      default: begin
      end
    endcase
  end

  assign state_want = ~state_end & (step == STEP_U || step == STEP_E || step == STEP_C
                                    || step == STEP_WRITE || step == STEP_P);
  assign probe_want  = ~probe_end & (step == STEP_U || step == STEP_S || step == STEP_E);
  assign vector_want = ~vector_end & (step == STEP_S || step == STEP_K || step == STEP_V || step == STEP_P);
  assign gain_want   = ~gain_end & (step == STEP_C || step == STEP_P);

  // Port order: result writes, then the single-memory streams, then the
  // lockstep stream, which needs all four ports in the same cycle.
  assign write_state  = write_c | write_direct | write_transposed;
  assign gain_taken   = gain_read_valid & ~write_state & ~(write_scratch & ~scratch_memory);
  assign vector_taken = vector_read_valid & ~write_state & ~(write_scratch & scratch_memory);
  assign observation_taken = observation_write & ~write_state;
  assign state_taken  = state_read_valid & ~write_state & ~write_scratch & ~gain_taken & ~vector_taken
                        & ~observation_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_count   <= '0;
      state_end     <= 1'b0;
      state_row     <= '0;
      state_column  <= '0;
      probe_count   <= '0;
      probe_end     <= 1'b0;
      vector_count  <= '0;
      vector_end    <= 1'b0;
      vector_row    <= '0;
      vector_column <= '0;
      gain_count    <= '0;
      gain_end      <= 1'b0;
    end else if (advance) begin
      state_count   <= '0;
      state_end     <= 1'b0;
      state_row     <= '0;
      state_column  <= '0;
      probe_count   <= '0;
      probe_end     <= 1'b0;
      vector_count  <= '0;
      vector_end    <= 1'b0;
      vector_row    <= '0;
      vector_column <= '0;
      gain_count    <= '0;
      gain_end      <= 1'b0;
    end else begin
      if (state_taken) begin
        state_count <= state_count + 6'd1;
        state_end   <= (state_count == state_total);
        if (state_column == 3'd7) begin
          state_row    <= state_row + 3'd1;
          state_column <= state_row + 3'd1;
        end else begin
          state_column <= state_column + 3'd1;
        end
      end
      if (probe_read_grant) begin
        probe_count <= probe_count + 8'd1;
        probe_end   <= (probe_count == probe_total);
      end
      if (vector_taken) begin
        vector_count <= vector_count + 6'd1;
        vector_end   <= (vector_count == vector_total);
        if (vector_column == 3'd7) begin
          vector_row    <= vector_row + 3'd1;
          vector_column <= vector_row + 3'd1;
        end else begin
          vector_column <= vector_column + 3'd1;
        end
      end
      if (gain_taken) begin
        gain_count <= gain_count + 4'd1;
        gain_end   <= (gain_count == 4'd7);
      end
    end
  end

  seaway_rls_stream #(
    .WIDTH (512),
    .DEPTH (1)
  ) u_state_stream (
    .clk        (clk),
    .rst_n      (rst_n),
    .want       (state_want),
    .read_valid (state_read_valid),
    .read_taken (state_taken),
    .rdata      (memory_rdata),
    .pop        (state_pop),
    .head_valid (state_valid),
    .head       (state_word)
  );

  seaway_rls_stream #(
    .WIDTH (64),
    .DEPTH (2)
  ) u_probe_stream (
    .clk        (clk),
    .rst_n      (rst_n),
    .want       (probe_want),
    .read_valid (probe_read_valid),
    .read_taken (probe_read_grant),
    .rdata      (probe_read_data),
    .pop        (probe_pop),
    .head_valid (probe_valid),
    .head       (probe_head)
  );

  seaway_rls_stream #(
    .WIDTH (128),
    .DEPTH (1)
  ) u_vector_stream (
    .clk        (clk),
    .rst_n      (rst_n),
    .want       (vector_want),
    .read_valid (vector_read_valid),
    .read_taken (vector_taken),
    .rdata      (memory_rdata[1]),
    .pop        (vector_pop),
    .head_valid (vector_valid),
    .head       (vector_head)
  );

  seaway_rls_stream #(
    .WIDTH (128),
    .DEPTH (1)
  ) u_gain_stream (
    .clk        (clk),
    .rst_n      (rst_n),
    .want       (gain_want),
    .read_valid (gain_read_valid),
    .read_taken (gain_taken),
    .rdata      (memory_rdata[0]),
    .pop        (gain_pop),
    .head_valid (gain_valid),
    .head       (gain_head)
  );

  assign state_head      = state_word;
  assign probe_read_slot = probe_slot;
  assign probe_read_word = probe_count[3:0];

  // Lane C of the head word, both entries of every memory
  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      for (int entry = 0; entry < 2; entry++) begin
        head_lane_i[memory][entry] = lane_value(state_head[memory][64*entry+14 +: 18]);
        head_lane_q[memory][entry] = lane_value(state_head[memory][64*entry+46 +: 18]);
      end
    end
  end

  // ==========================================================================
  // Memory requests
  // ==========================================================================

  always_comb begin
    request_ce    = '0;
    request_we    = '0;
    request_addr  = '0;
    request_wdata = '0;
    for (int memory = 0; memory < 4; memory++) begin
      if (write_c) begin
        request_ce[memory]    = 1'b1;
        request_we[memory]    = 1'b1;
        request_addr[memory]  = {2'b11, subband, write_word};
        request_wdata[memory] = assembly[memory];
      end else if (write_direct) begin
        request_ce[memory]   = 1'b1;
        request_we[memory]   = 1'b1;
        request_addr[memory] = {subband, write_row, write_column};
        for (int entry = 0; entry < 4; entry++) begin
          if (!write_diagonal || entry >= memory) begin
            request_wdata[memory][32*entry +: 32] = assembly[memory][32*entry +: 32];
          end else begin
            request_wdata[memory][32*entry +: 32] = conjugate(assembly[entry][32*memory +: 32]);
          end
        end
      end else if (write_transposed) begin
        request_ce[memory]   = 1'b1;
        request_we[memory]   = 1'b1;
        request_addr[memory] = {subband, write_column, write_row};
        for (int entry = 0; entry < 4; entry++) begin
          request_wdata[memory][32*entry +: 32] = conjugate(assembly[entry][32*memory +: 32]);
        end
      end else if (write_scratch && (memory == 0 || memory == 1) && scratch_memory == memory[0]) begin
        request_ce[memory]    = 1'b1;
        request_we[memory]    = 1'b1;
        request_addr[memory]  = {SCRATCH_BASE, scratch_word};
        request_wdata[memory] = assembly[0];
      end else if (memory == 2 && observation_taken) begin
        request_ce[memory]    = 1'b1;
        request_we[memory]    = 1'b1;
        request_addr[memory]  = {SCRATCH_BASE, 1'b0, observation_subband};
        request_wdata[memory] = observation_data;
      end else if (memory == 0 && gain_taken) begin
        request_ce[memory]   = 1'b1;
        request_addr[memory] = {SCRATCH_BASE, gain_count[2:0]};
      end else if (memory == 1 && vector_taken) begin
        request_ce[memory]   = 1'b1;
        request_addr[memory] = {SCRATCH_BASE, (step == STEP_P) ? vector_column : vector_count[2:0]};
      end else if (state_taken) begin
        request_ce[memory] = 1'b1;
        case (step)
          STEP_U:  request_addr[memory] = {subband, state_count};
          STEP_P:  request_addr[memory] = {subband, state_row, state_column};
          STEP_E:  request_addr[memory] = (state_count == 6'd0) ? {SCRATCH_BASE, 1'b0, subband}
                                                                 : {2'b11, subband, 4'(state_count - 6'd1)};
          default: request_addr[memory] = {2'b11, subband, state_count[3:0]};
        endcase
      end
    end
  end

  // ==========================================================================
  // Lane C to the idle slot
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (cw_load) begin
      for (int column = 0; column < 2; column++) begin
        for (int row = 0; row < 4; row++) begin
          cw_data[32*(4*column+row) +: 32] <= {head_lane_q[row][column], head_lane_i[row][column]};
        end
      end
    end
  end

  assign cw_load = ~cw_full & (step == STEP_WRITE) & state_valid & ~writes_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_full         <= 1'b0;
      cw_word         <= '0;
      write_count     <= '0;
      writes_done     <= 1'b0;
      cup_req         <= 1'b0;
      cup_req_subband <= '0;
    end else begin
      cup_req <= 1'b0;
      if (step != STEP_WRITE) begin
        write_count <= '0;
        writes_done <= 1'b0;
        cw_word     <= '0;
      end
      if (cw_valid && cw_ready) begin
        cw_full     <= 1'b0;
        cw_word     <= cw_word + 4'd1;
        write_count <= write_count + 4'd1;
        if (write_count == 4'd15) begin
          writes_done     <= 1'b1;
          cup_req         <= 1'b1;
          cup_req_subband <= subband;
        end
      end else if (cw_load) begin
        cw_full <= 1'b1;
      end
    end
  end

  assign cw_subband = subband;
  assign cw_valid   = cw_full & (|(slot_free & subband_select));

  // ==========================================================================
  // Beats
  // ==========================================================================

  always_comb begin
    beat_ok         = 1'b0;
    beat_final      = 1'b0;
    beat_state_pop  = 1'b0;
    beat_probe_pop  = 1'b0;
    beat_vector_pop = 1'b0;
    beat_gain_pop   = 1'b0;
    beat_a          = '0;
    beat_b          = '0;
    beat_conj       = 1'b0;
    beat_neg        = 1'b0;
    beat_start      = 1'b1;
    beat_last       = 1'b1;
    beat_sel        = 2'd0;
    beat_tag        = '0;
    beat_preload    = '0;

    case (step)
      // u = P p, lane q on rows 4r+q, one chain of 32 beats a row
      STEP_U: begin
        beat_ok        = ~issue_done & state_valid & probe_valid;
        beat_state_pop = (beat[1:0] == 2'd3);
        beat_probe_pop = beat[0];
        beat_final     = (beat == 9'd255);
        beat_start     = (beat[4:0] == 5'd0);
        beat_last      = (beat[4:0] == 5'd31);
        beat_tag       = {CODE_U, 2'b00, beat[7:5]};
        beat_b         = probe_head[32*beat[0] +: 32];
        for (int lane = 0; lane < LANES; lane++) begin
          beat_a[lane] = state_head[lane][32*beat[1:0] +: 32];
        end
      end

      // Denominator p^H u on lane 0, preloaded with lambda
      STEP_S: begin
        beat_ok         = ~issue_done & vector_valid & probe_valid;
        beat_vector_pop = (beat[1:0] == 2'd3);
        beat_probe_pop  = beat[0];
        beat_final      = (beat[4:0] == 5'd31);
        beat_start      = (beat[4:0] == 5'd0);
        beat_last       = (beat[4:0] == 5'd31);
        beat_conj       = 1'b1;
        beat_sel        = 2'd2;
        beat_tag        = {CODE_S, 5'd0};
        beat_a[0]       = vector_head[32*beat[1:0] +: 32];
        beat_b          = probe_head[32*beat[0] +: 32];
        beat_preload[0] = {48'd0, 48'(cfg_lambda) << (5'd14 + {1'b0, pexp_now})};
      end

      // Error r - Cl p, lane q on row q. The first beat brings in r 2^15 as
      // the product of r and -2^15, negated, so r needs no preload register.
      STEP_E: begin
        beat_ok        = ~issue_done & state_valid & (probe_valid | (beat[5:0] == 6'd0));
        beat_state_pop = ~beat[0];
        beat_probe_pop = ~beat[0] & (beat[5:0] != 6'd0);
        beat_final     = beat[5];
        beat_start     = (beat[5:0] == 6'd0);
        beat_last      = beat[5];
        beat_neg       = 1'b1;
        beat_tag       = {CODE_E, 5'd0};
        if (beat[5:0] == 6'd0) begin
          beat_b = {16'd0, 16'h8000};
          for (int lane = 0; lane < LANES; lane++) begin
            beat_a[lane] = state_head[2][32*lane +: 32];
          end
        end else begin
          beat_b = probe_head[32*error_entry +: 32];
          for (int lane = 0; lane < LANES; lane++) begin
            beat_a[lane] = {head_lane_q[lane][error_entry], head_lane_i[lane][error_entry]};
          end
        end
      end

      // Gain k = u rm
      STEP_K: begin
        beat_ok         = ~issue_done & vector_valid;
        beat_vector_pop = 1'b1;
        beat_final      = (beat[2:0] == 3'd7);
        beat_tag        = {CODE_K, 2'b00, beat[2:0]};
        beat_b          = {16'd0, reciprocal};
        for (int lane = 0; lane < LANES; lane++) begin
          beat_a[lane] = vector_head[32*lane +: 32];
        end
      end

      // v = u / lambda, then the ceiling guess dmax / lambda on lane 0
      STEP_V: begin
        beat_ok         = ~issue_done & (vector_valid | beat[3]);
        beat_vector_pop = ~beat[3];
        beat_final      = beat[3];
        beat_tag        = {CODE_V, 1'b0, beat[3:0]};
        beat_b          = {16'd0, cfg_lambda_inv};
        for (int lane = 0; lane < LANES; lane++) begin
          if (beat[3]) begin
            beat_a[lane] = (lane == 0) ? {16'd0, dmax_now} : 32'd0;
          end else begin
            beat_a[lane] = vector_head[32*lane +: 32];
          end
        end
      end

      // Full C plus e k^H, lane q on row q
      STEP_C: begin
        beat_ok        = ~issue_done & state_valid & gain_valid;
        beat_state_pop = beat[0];
        beat_gain_pop  = (beat[1:0] == 2'd3);
        beat_final     = (beat[4:0] == 5'd31);
        beat_conj      = 1'b1;
        beat_sel       = 2'd2;
        beat_tag       = {CODE_C, beat[4:0]};
        beat_b         = gain_head[32*beat[1:0] +: 32];
        for (int lane = 0; lane < LANES; lane++) begin
          beat_a[lane]       = error[lane];
          beat_preload[lane] = {{16{state_head[lane][64*beat[0]+63]}}, state_head[lane][64*beat[0]+32 +: 32],
                                {16{state_head[lane][64*beat[0]+31]}}, state_head[lane][64*beat[0] +: 32]};
        end
      end

      // P lambda_inv - k v^H on the upper blocks, two beats an entry
      STEP_P: begin
        beat_ok         = ~issue_done & state_valid & gain_valid & vector_valid;
        beat_state_pop  = (beat[2:0] == 3'd7);
        beat_vector_pop = (beat[2:0] == 3'd7);
        beat_gain_pop   = (beat[2:0] == 3'd7) && (issue_column == 3'd7);
        beat_final      = (beat[2:0] == 3'd7) && (issue_row == 3'd7);
        beat_start      = ~beat[0];
        beat_last       = beat[0];
        beat_conj       = beat[0];
        beat_neg        = beat[0];
        beat_tag        = {CODE_P, 2'b00, (issue_row == issue_column), beat[2:1]};
        beat_b          = beat[0] ? vector_head[32*beat[2:1] +: 32] : {16'd0, cfg_lambda_inv};
        for (int lane = 0; lane < LANES; lane++) begin
          beat_a[lane] = beat[0] ? gain_head[32*lane +: 32] : state_head[lane][32*beat[2:1] +: 32];
        end
      end

      default: begin
      end
    endcase
  end

  assign error_entry = ~beat[0];

  // A rounded chain may not end in the cycle after another one ended
  assign rounded_end = rls_last & (rls_tag[7:5] != CODE_S) & (rls_tag[7:5] != CODE_C)
                       & beat_last & (step != STEP_S) & (step != STEP_C);
  assign beat_load  = beat_ok & (~rls_req | (rls_take & ~rounded_end));
  assign state_pop  = (beat_load & beat_state_pop) | (cw_valid & cw_ready);
  assign probe_pop  = beat_load & beat_probe_pop;
  assign vector_pop = beat_load & beat_vector_pop;
  assign gain_pop   = beat_load & beat_gain_pop;

  always_ff @(posedge clk) begin
    if (beat_load) begin
      rls_a       <= beat_a;
      operand_b   <= beat_b;
      rls_preload <= beat_preload;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rls_req         <= 1'b0;
      rls_conj        <= 1'b0;
      rls_neg         <= 1'b0;
      rls_start       <= 1'b0;
      rls_last        <= 1'b0;
      rls_preload_sel <= '0;
      rls_tag         <= '0;
    end else if (beat_load) begin
      rls_req         <= 1'b1;
      rls_conj        <= beat_conj;
      rls_neg         <= beat_neg;
      rls_start       <= beat_start;
      rls_last        <= beat_last;
      rls_preload_sel <= beat_start ? beat_sel : 2'd0;
      rls_tag         <= beat_tag;
    end else if (rls_take) begin
      rls_req <= 1'b0;
    end
  end

  // Every chain of the update has one b operand for all lanes
  assign rls_b = {LANES{operand_b}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat         <= '0;
      issue_done   <= 1'b0;
      issue_row    <= '0;
      issue_column <= '0;
    end else if (advance) begin
      beat         <= '0;
      issue_done   <= 1'b0;
      issue_row    <= '0;
      issue_column <= '0;
    end else if (beat_load) begin
      beat <= beat + 9'd1;
      if (beat_final) begin
        issue_done <= 1'b1;
      end
      if (step == STEP_P && beat[2:0] == 3'd7) begin
        if (issue_column == 3'd7) begin
          issue_row    <= issue_row + 3'd1;
          issue_column <= issue_row + 3'd1;
        end else begin
          issue_column <= issue_column + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 5'(rls_take & rls_last) - 5'(rls_res_valid);
    end
  end

  // ==========================================================================
  // Result rounding
  // ==========================================================================

  // One unit a lane rounds the I part of a result and the Q part in the next
  // cycle. The beat loader keeps the last beats of rounded chains two cycles
  // apart, and C results, which need no shift, are saturated as they arrive.
  assign k_shift_less_one = 5'(bit_length - 6'd17);
  assign unit_arrival     = rls_res_valid & (rls_res_tag[7:5] != CODE_S) & (rls_res_tag[7:5] != CODE_C);
  assign c_arrival        = rls_res_valid & (rls_res_tag[7:5] == CODE_C);

  // The shift and clamp of a unit are registered a cycle ahead, from the tag
  // of the result still in the lanes' sum stage, so the tag decode stays off
  // the path into the shifter. In the cycle of an I half they are set for
  // the Q half that follows.
  assign unit_code  = unit_arrival ? rls_res_tag[7:5] : rls_next_tag[7:5];
  assign unit_index = unit_arrival ? rls_res_tag[3:0] : rls_next_tag[3:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      shift_next[lane] = 5'd15;
      clamp_next[lane] = CLAMP_S16;
      case (unit_code)
        CODE_E: begin
          shift_next[lane] = 5'd14;
        end
        CODE_K: begin
          shift_next[lane] = k_shift_less_one;
        end
        CODE_V: begin
          shift_next[lane] = 5'd13;
          if (unit_index[3]) begin
            clamp_next[lane] = CLAMP_NONE;
          end
        end
        CODE_P: begin
          shift_next[lane] = p_shift_less_one;
          clamp_next[lane] = CLAMP_SYMMETRIC;
          if (unit_index[2]) begin
            if (unit_index[1:0] == 2'(lane)) begin
              clamp_next[lane] = unit_arrival ? CLAMP_NONE : CLAMP_DIAGONAL;
            end else if (unit_index[1:0] < 2'(lane)) begin
              clamp_next[lane] = CLAMP_NONE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    round_shift <= shift_next;
    round_clamp <= clamp_next;
  end

  always_ff @(posedge clk) begin
    if (unit_arrival) begin
      for (int lane = 0; lane < LANES; lane++) begin
        quadrature[lane] <= rls_res[lane][95:48];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    seaway_rls_round u_round (
      .clk            (clk),
      .value          (second_half ? quadrature[lane] : rls_res[lane][47:0]),
      .shift_less_one (round_shift[lane]),
      .clamp          (round_clamp[lane]),
      .result         (rounded[lane]),
      .clipped        (clipped[lane])
    );
    assign rounded_word[lane] = {rounded[lane][15:0], in_phase[lane][15:0]};
  end

  // C results
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 2; part++) begin
        c_value[lane][part]   = rls_res[lane][48*part +: 32];
        c_clipped[lane][part] = 1'b0;
        if (rls_res[lane][48*part+47 -: 17] != '0 && rls_res[lane][48*part+47 -: 17] != '1) begin
          c_value[lane][part]   = rls_res[lane][48*part+47] ? 32'h8000_0000 : 32'h7fff_ffff;
          c_clipped[lane][part] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half  <= 1'b0;
      result_valid <= '0;
      result_tag   <= '0;
    end else begin
      second_half  <= unit_arrival;
      result_valid <= {result_valid[2:0], unit_arrival};
      result_tag   <= {result_tag[2:0], rls_res_tag};
    end
  end

  // The I half waits one cycle for its Q half
  always_ff @(posedge clk) begin
    if (result_valid[2]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        in_phase[lane]      <= rounded[lane][16:0];
        in_phase_clip[lane] <= clipped[lane];
      end
    end
  end

  assign result_code  = result_tag[3][7:5];
  assign result_index = result_tag[3][3:0];

  // ==========================================================================
  // Result destinations
  // ==========================================================================

  // A finished word is written in the next cycle, ahead of every read, so the
  // assembly register is free again before the next result reaches it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_c          <= 1'b0;
      write_direct     <= 1'b0;
      write_transposed <= 1'b0;
      write_scratch    <= 1'b0;
      result_row       <= '0;
      result_column    <= '0;
    end else begin
      write_c          <= c_arrival & rls_res_tag[0];
      write_direct     <= result_valid[3] & (result_code == CODE_P) & (result_index[1:0] == 2'd3);
      write_transposed <= write_direct & ~write_diagonal;
      write_scratch    <= result_valid[3] & (result_code == CODE_U || result_code == CODE_K
                                             || (result_code == CODE_V && !result_index[3]));
      if (advance) begin
        result_row    <= '0;
        result_column <= '0;
      end else if (result_valid[3] && result_code == CODE_P && result_index[1:0] == 2'd3) begin
        if (result_column == 3'd7) begin
          result_row    <= result_row + 3'd1;
          result_column <= result_row + 3'd1;
        end else begin
          result_column <= result_column + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      dmax_new <= '0;
    end

    // Result words are assembled with constant part-selects only, because a
    // variable part-select on the left is not read alike by every tool of the
    // flow (one kept the other half of the word as zero).
    if (c_arrival) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (rls_res_tag[0]) begin
          assembly[lane][127:64] <= {c_value[lane][1], c_value[lane][0]};
        end else begin
          assembly[lane][63:0] <= {c_value[lane][1], c_value[lane][0]};
        end
      end
      write_word <= rls_res_tag[4:1];
    end

    if (result_valid[3]) begin
      case (result_code)
        CODE_U, CODE_K, CODE_V: begin
          if (result_code == CODE_V && result_index[3]) begin
            ceiling_guess <= in_phase[0];
          end else begin
            assembly[0]    <= rounded_word;
            scratch_memory <= (result_code != CODE_K);
            scratch_word   <= result_index[2:0];
          end
        end

        CODE_E: begin
          for (int lane = 0; lane < LANES; lane++) begin
            error[lane] <= rounded_word[lane];
          end
        end

        CODE_P: begin
          for (int lane = 0; lane < LANES; lane++) begin
            for (int entry = 0; entry < 4; entry++) begin
              if (result_index[1:0] == 2'(entry)) begin
                if (result_index[2] && entry == lane) begin
                  assembly[lane][32*entry +: 32] <= {16'd0, in_phase[lane][15:0]};
                end else begin
                  assembly[lane][32*entry +: 32] <= rounded_word[lane];
                end
              end
            end
            if (result_index[2] && result_index[1:0] == 2'(lane) && in_phase[lane][15:0] > dmax_new) begin
              dmax_new <= in_phase[lane][15:0];
            end
          end
          write_row      <= result_row;
          write_column   <= result_column;
          write_diagonal <= result_index[2];
        end

        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Reciprocal of the denominator
  // ==========================================================================

  // The S chain was preloaded with lambda, so its I part is the denominator.
  // Normalizing shifts one bit a cycle until bit 46 is set, at most 26 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      denominator_capture <= 1'b0;
      normalizing         <= 1'b0;
      divider_start       <= 1'b0;
      reciprocal_valid    <= 1'b0;
      saturated           <= 1'b0;
    end else begin
      divider_start       <= 1'b0;
      denominator_capture <= rls_res_valid & (rls_res_tag[7:5] == CODE_S);

      if (step == STEP_IDLE) begin
        reciprocal_valid <= 1'b0;
        saturated        <= 1'b0;
      end

      if (denominator_capture) begin
        normalizing <= 1'b1;
        if ($signed(denominator) < $signed(DENOMINATOR_FLOOR)) begin
          saturated <= 1'b1;
        end
      end else if (normalizing && denominator[46]) begin
        normalizing   <= 1'b0;
        divider_start <= 1'b1;
      end

      if (divider_done) begin
        reciprocal_valid <= 1'b1;
      end

      if ((result_valid[3] && (|clipped || |in_phase_clip)) || (c_arrival && |c_clipped)) begin
        saturated <= 1'b1;
      end

      if (step == STEP_WRITE && advance && ceiling_guess > {1'b0, cfg_p_ceiling} && pexp_now == 4'd0) begin
        saturated <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rls_res_valid && rls_res_tag[7:5] == CODE_S) begin
      denominator <= rls_res[0][47:0];
    end else if (denominator_capture) begin
      bit_length <= 6'd47;
      if ($signed(denominator) < $signed(DENOMINATOR_FLOOR)) begin
        denominator <= DENOMINATOR_FLOOR;
      end
    end else if (normalizing && !denominator[46]) begin
      denominator <= {denominator[46:0], 1'b0};
      bit_length  <= bit_length - 6'd1;
    end

    if (divider_done) begin
      reciprocal <= quotient[15] ? 16'd32767 : quotient;
    end
  end

  seaway_divider #(
    .DIVISOR_BITS  (24),
    .QUOTIENT_BITS (16)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divider_start),
    .dividend (24'h400000),
    .divisor  (denominator[46:23]),
    .busy     (divider_busy),
    .done     (divider_done),
    .quotient (quotient)
  );

endmodule
