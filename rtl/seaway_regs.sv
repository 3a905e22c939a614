// ----------------------------------------------------------------------------
// seaway_regs.sv  Core-side register file and event counters
// ----------------------------------------------------------------------------
module seaway_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic [11:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  input  logic        core_ready,

  output logic        cfg_precancel_en,
  output logic        cfg_rls_en,
  output logic [15:0] cfg_lambda,
  output logic [15:0] cfg_lambda_inv,
  output logic [15:0] cfg_p_init,
  output logic [15:0] cfg_p_ceiling,
  output logic [15:0] cfg_epsilon,
  output logic [15:0] cfg_age_min,
  output logic [15:0] cfg_age_max,

  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [53:0] bist_fail,

  input  logic        evt_tone_in,
  input  logic        evt_tone_out,
  input  logic        evt_beat_dropped,
  input  logic        evt_obs_queue_dropped,
  input  logic        evt_solve_done,
  input  logic [5:0]  evt_obs_dropped,
  input  logic [5:0]  evt_probe_expired,
  input  logic [5:0]  evt_update_done,
  input  logic [5:0]  evt_p_saturated,
  input  logic [5:0]  evt_obs_matched
);

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_LAMBDA         = 12'h008;
  localparam logic [11:0] ADDR_P_INIT         = 12'h00C;
  localparam logic [11:0] ADDR_EPSILON        = 12'h010;
  localparam logic [11:0] ADDR_AGE_WINDOW     = 12'h014;
  localparam logic [11:0] ADDR_BIST_CTRL      = 12'h020;
  localparam logic [11:0] ADDR_BIST_STATUS    = 12'h024;
  localparam logic [11:0] ADDR_BIST_FAIL_LO   = 12'h028;
  localparam logic [11:0] ADDR_BIST_FAIL_HI   = 12'h02C;
  localparam logic [11:0] ADDR_TONES_IN       = 12'h040;
  localparam logic [11:0] ADDR_TONES_OUT      = 12'h044;
  localparam logic [11:0] ADDR_BEATS_DROPPED  = 12'h048;
  localparam logic [11:0] ADDR_OBS_DROPPED    = 12'h04C;
  localparam logic [11:0] ADDR_PROBES_EXPIRED = 12'h050;
  localparam logic [11:0] ADDR_UPDATES        = 12'h054;
  localparam logic [11:0] ADDR_SOLVES         = 12'h058;
  localparam logic [11:0] ADDR_P_SATURATIONS  = 12'h05C;
  localparam logic [11:0] ADDR_OBS_MATCHED    = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h5EA7_0001;

  localparam int COUNTERS = 9;

  // ==========================================================================
  // Request handshake
  // ==========================================================================

  logic request_sync;
  logic access;
  logic respond;
  logic start;

  seaway_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The address and data have been held since the request rose, so they are
  // stable when the synchronized request is seen.
  assign start = request_sync & ~acknowledge & ~access & ~respond;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access      <= 1'b0;
      respond     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access  <= start;
      respond <= access;
      if (respond) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [COUNTERS-1:0][6:0]  events;
  logic [COUNTERS-1:0][2:0]  event_sum;
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][15:0] counter_low;
  logic [COUNTERS-1:0][15:0] counter_high;
  logic [COUNTERS-1:0]       carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events[0] <= {6'd0, evt_tone_in};
      events[1] <= {6'd0, evt_tone_out};
      events[2] <= {6'd0, evt_beat_dropped};
      events[3] <= {evt_obs_dropped, evt_obs_queue_dropped};
      events[4] <= {1'b0, evt_probe_expired};
      events[5] <= {1'b0, evt_update_done};
      events[6] <= {6'd0, evt_solve_done};
      events[7] <= {1'b0, evt_p_saturated};
      events[8] <= {1'b0, evt_obs_matched};
    end
  end

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      event_sum[c] = 3'd0;
      for (int e = 0; e < 7; e++) begin
        event_sum[c] = event_sum[c] + 3'(events[c][e]);
      end
    end
  end

  // The upper half takes the carry of the lower half a cycle later, and a
  // read adds a carry still pending, so every read is exact.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment    <= '0;
      counter_low  <= '0;
      counter_high <= '0;
      carry        <= '0;
    end else begin
      increment <= event_sum;
      for (int c = 0; c < COUNTERS; c++) begin
        {carry[c], counter_low[c]} <= 17'(counter_low[c]) + 17'(increment[c]);
        counter_high[c]            <= counter_high[c] + 16'(carry[c]);
      end
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [31:0] read_value;
  logic        read_carry;
  logic        mapped;
  logic        writable;
  logic [3:0]  counter_index;

  always_comb begin
    read_value    = 32'd0;
    read_carry    = 1'b0;
    mapped        = 1'b1;
    writable      = 1'b0;
    counter_index = request_address[5:2];
    case (request_address)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CTRL: begin
        read_value = {30'd0, cfg_rls_en, cfg_precancel_en};
        writable   = 1'b1;
      end
      ADDR_LAMBDA: begin
        read_value = {cfg_lambda_inv, cfg_lambda};
        writable   = 1'b1;
      end
      ADDR_P_INIT: begin
        read_value = {cfg_p_ceiling, cfg_p_init};
        writable   = 1'b1;
      end
      ADDR_EPSILON: begin
        read_value = {16'd0, cfg_epsilon};
        writable   = 1'b1;
      end
      ADDR_AGE_WINDOW: begin
        read_value = {cfg_age_max, cfg_age_min};
        writable   = 1'b1;
      end
      ADDR_BIST_CTRL:      writable   = 1'b1;
      ADDR_BIST_STATUS:    read_value = {29'd0, |bist_fail, bist_done, bist_busy};
      ADDR_BIST_FAIL_LO:   read_value = bist_fail[31:0];
      ADDR_BIST_FAIL_HI:   read_value = {10'd0, bist_fail[53:32]};
      ADDR_TONES_IN,
      ADDR_TONES_OUT,
      ADDR_BEATS_DROPPED,
      ADDR_OBS_DROPPED,
      ADDR_PROBES_EXPIRED,
      ADDR_UPDATES,
      ADDR_SOLVES,
      ADDR_P_SATURATIONS,
      ADDR_OBS_MATCHED: begin
        read_value = {counter_high[counter_index], counter_low[counter_index]};
        read_carry = carry[counter_index];
      end
      default:             mapped     = 1'b0;
    endcase
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  logic allowed;
  logic write_enable;
  logic started;

  // Registers answer from the end of the first initialization after a core
  // reset. The re-initialization that closes a BIST run keeps them open, so
  // that software can poll the BIST status through it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (core_ready) begin
      started <= 1'b1;
    end
  end

  assign allowed      = started & mapped & (writable | ~request_write);
  assign write_enable = access & allowed & request_write;

  logic [31:0] read_data;
  logic        read_pending;

  // The response holds through a core reset, because the APB side may still
  // be sampling it while the acknowledge falls.
  always_ff @(posedge clk) begin
    if (access) begin
      response_error <= ~allowed;
      read_data      <= (allowed & ~request_write) ? read_value : 32'd0;
      read_pending   <= allowed & ~request_write & read_carry;
    end
    if (respond) begin
      response_data <= {read_data[31:16] + 16'(read_pending), read_data[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_enable & (request_address == ADDR_BIST_CTRL) & request_data[0];
    end
  end

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_precancel_en <= 1'b1;
      cfg_rls_en       <= 1'b1;
      cfg_lambda       <= 16'd32440;
      cfg_lambda_inv   <= 16'd16549;
      cfg_p_init       <= 16'd16384;
      cfg_p_ceiling    <= 16'd32000;
      cfg_epsilon      <= 16'd256;
      cfg_age_min      <= 16'd0;
      cfg_age_max      <= 16'd4000;
    end else if (write_enable) begin
      case (request_address)
        ADDR_CTRL: begin
          cfg_precancel_en <= request_data[0];
          cfg_rls_en       <= request_data[1];
        end
        ADDR_LAMBDA: begin
          cfg_lambda     <= request_data[15:0];
          cfg_lambda_inv <= request_data[31:16];
        end
        ADDR_P_INIT: begin
          cfg_p_init    <= request_data[15:0];
          cfg_p_ceiling <= request_data[31:16];
        end
        ADDR_EPSILON: begin
          cfg_epsilon <= request_data[15:0];
        end
        ADDR_AGE_WINDOW: begin
          cfg_age_min <= request_data[15:0];
          cfg_age_max <= request_data[31:16];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
