// ----------------------------------------------------------------------------
// seaway_sched.sv  Tone order and lane step scheduler
// ----------------------------------------------------------------------------
module seaway_sched (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init_done,
  input  logic       precancel_en,

  input  logic       arrive,
  input  logic [1:0] arrive_subband,
  input  logic       arrive_probe,
  input  logic [2:0] receive_slot,
  input  logic [4:0] receive_count,

  input  logic [2:0] active_slot,
  input  logic [3:0] active_qexp [3],
  input  logic       egress_credit,
  input  logic       rls_req,
  input  logic       rls_step_issued,
  input  logic       rls_take,

  output logic       latch_valid,
  output logic [1:0] latch_subband,
  output logic       release_valid,
  output logic [1:0] release_subband,
  output logic       release_slot,
  output logic       egress_take,
  output logic       slot_freed,

  output logic       step_valid,
  output logic       step_stage2,
  output logic [3:0] step_word,
  output logic [2:0] step_tone,
  output logic [1:0] step_subband,
  output logic [3:0] step_qexp,
  output logic       step_pass,
  output logic       step_probe,

  output logic       issue_valid,
  output logic       issue_stage2,
  output logic [3:0] issue_word,
  output logic [1:0] issue_subband,
  output logic       issue_slot,

  output logic       busy
);

  typedef struct packed {
    logic [1:0] subband;
    logic       slot;
    logic [3:0] qexp;
    logic       pass;
    logic       probe;
  } context_t;

  logic [1:0] tone_subband [8];
  logic       tone_probe [8];

  logic [3:0] queued;
  logic [1:0] inflight;
  logic [2:0] first_tone;
  logic [3:0] first_word;
  logic       first_busy;
  logic [2:0] second_tone;
  logic [3:0] second_word;
  logic       second_busy;
  logic [2:0] cx_age [2];
  context_t   tone_context [2];

  logic [7:0] starve_count;
  logic       yielding;
  logic [5:0] yield_cycles;
  logic [4:0] yield_beats;
  logic       partition_empty;
  logic       hold_tones;

  logic       can_issue;
  logic       word_ready;
  logic       first_ready;
  logic       second_waiting;
  logic       second_ready;
  logic       issue_first;
  logic       issue_second;
  logic       first_start;
  logic       second_start;
  logic       first_end;
  logic       second_end;
  logic [1:0] start_subband;
  logic       start_probe;
  logic       start_slot;
  logic [3:0] start_qexp;
  context_t   start_context;
  context_t   first_context;
  context_t   second_context;

  // ==========================================================================
  // Tone records
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (arrive) begin
      tone_subband[receive_slot] <= arrive_subband;
      tone_probe[receive_slot]   <= arrive_probe;
    end
  end

  // A tone may start in the cycle its first word reaches the input register.
  assign start_subband = (queued == 4'd0) ? arrive_subband : tone_subband[first_tone];
  assign start_probe   = (queued == 4'd0) ? arrive_probe   : tone_probe[first_tone];

  always_comb begin
    case (start_subband)
      2'd1:    {start_slot, start_qexp} = {active_slot[1], active_qexp[1]};
      2'd2:    {start_slot, start_qexp} = {active_slot[2], active_qexp[2]};
      default: {start_slot, start_qexp} = {active_slot[0], active_qexp[0]};
    endcase
  end

  assign start_context = '{subband: start_subband,
                           slot:    start_slot,
                           qexp:    start_qexp,
                           pass:    start_probe | ~precancel_en,
                           probe:   start_probe};

  assign first_context  = first_start ? start_context : tone_context[first_tone[0]];
  assign second_context = tone_context[second_tone[0]];

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  // Words of the tone still arriving are ready once they have reached the
  // input register, because the write FIFO head then holds them or the tone
  // buffer has them.
  assign word_ready = (first_tone != receive_slot) || ({1'b0, first_word} < receive_count);

  // Steps stay two cycles apart, which leaves the tone buffer a write slot in
  // every second cycle.
  assign can_issue = init_done & ~step_valid;

  // ==========================================================================
  // RLS yield
  // ==========================================================================

  // Under a full tone load the lanes have no spare cycle, so an update would
  // never finish. After the engine has waited 256 cycles behind tones, tone
  // steps pause until it has taken 32 beats or 64 cycles have passed. The
  // count restarts whenever the partition empties, so a tone that finds the
  // partition empty is through stage 1 long before a pause can start. A
  // pause also ends, and holds no tone, once the partition is empty, because
  // the engine then has the lanes anyway and a tone arriving at an empty
  // partition must see its idle latency. A pause ends as well once no beat
  // waits and the engine's step has issued its last one, because the next
  // step must wait for results or the C writes. The request alone drops for
  // up to 5 cycles inside a chain while state words refill, so it cannot
  // show that the work has run out.
  assign partition_empty = (queued == 4'd0) & (inflight == 2'd0);
  assign hold_tones      = yielding & ~partition_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_count <= '0;
      yielding     <= 1'b0;
      yield_cycles <= '0;
      yield_beats  <= '0;
    end else if (yielding) begin
      yield_cycles <= yield_cycles + 6'd1;
      yield_beats  <= yield_beats + 5'(rls_take);
      if (partition_empty || yield_cycles == 6'd63 || (rls_take && yield_beats == 5'd31)
          || (!rls_req && rls_step_issued)) begin
        yielding <= 1'b0;
      end
    end else if (partition_empty) begin
      starve_count <= '0;
    end else if (rls_req && !rls_take) begin
      starve_count <= starve_count + 8'd1;
      if (starve_count == 8'd255) begin
        yielding     <= 1'b1;
        yield_cycles <= '0;
        yield_beats  <= '0;
      end
    end
  end

  assign first_ready = first_busy ? word_ready
                                  : (((queued != 4'd0) | arrive) & (inflight != 2'd2));

  // Stage 2 may start seven cycles after the last stage-1 step, when the
  // rounded Cx arrives just in time for its first beat.
  assign second_waiting = ({1'b0, inflight} - {2'b00, first_busy}) != 3'd0;
  assign second_ready   = second_busy
                          | (second_waiting & (cx_age[second_tone[0]] == 3'd7) & egress_credit);

  // A stage-2 chain spans two steps and has no save register, so a yield
  // lets a started stage 2 run on and holds only new tones and stage 1.
  assign issue_second = can_issue & second_ready & (second_busy | ~yielding);
  assign issue_first  = can_issue & ~second_ready & first_ready & ~hold_tones;
  assign first_start  = issue_first & ~first_busy;
  assign first_end    = issue_first & (first_word == 4'd15);
  assign second_start = issue_second & ~second_busy;
  assign second_end   = issue_second & (second_word == 4'd15);

  // ==========================================================================
  // Tone progress
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued      <= '0;
      inflight    <= '0;
      first_tone  <= '0;
      first_word  <= '0;
      first_busy  <= 1'b0;
      second_tone <= '0;
      second_word <= '0;
      second_busy <= 1'b0;
    end else begin
      queued   <= queued + {3'd0, arrive} - {3'd0, first_start};
      inflight <= inflight + {1'b0, first_start} - {1'b0, second_end};

      if (issue_first) begin
        first_word <= first_word + 4'd1;
        first_busy <= ~first_end;
        if (first_end) begin
          first_tone <= first_tone + 3'd1;
        end
      end

      if (issue_second) begin
        second_word <= second_word + 4'd1;
        second_busy <= ~second_end;
        if (second_end) begin
          second_tone <= second_tone + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_start) begin
      tone_context[first_tone[0]] <= start_context;
    end
  end

  // Cycles since the last stage-1 step of each Cx bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_age
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cx_age[bank] <= '0;
      end else if (first_start && first_tone[0] == bank[0]) begin
        cx_age[bank] <= '0;
      end else if (first_end && first_tone[0] == bank[0]) begin
        cx_age[bank] <= 3'd1;
      end else if (cx_age[bank] != 3'd0 && cx_age[bank] != 3'd7) begin
        cx_age[bank] <= cx_age[bank] + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Step register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid  <= 1'b0;
      step_stage2 <= 1'b0;
    end else begin
      step_valid  <= issue_first | issue_second;
      step_stage2 <= issue_second;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_second) begin
      step_word    <= second_word;
      step_tone    <= second_tone;
      step_subband <= second_context.subband;
      step_qexp    <= second_context.qexp;
      step_pass    <= second_context.pass;
      step_probe   <= second_context.probe;
    end else if (issue_first) begin
      step_word    <= first_word;
      step_tone    <= first_tone;
      step_subband <= first_context.subband;
      step_qexp    <= first_context.qexp;
      step_pass    <= first_context.pass;
      step_probe   <= first_context.probe;
    end
  end

  // Next step, for the coefficient read requests
  assign issue_valid   = issue_first | issue_second;
  assign issue_stage2  = issue_second;
  assign issue_word    = issue_second ? second_word : first_word;
  assign issue_subband = issue_second ? second_context.subband : first_context.subband;
  assign issue_slot    = issue_second ? second_context.slot : first_context.slot;

  // ==========================================================================
  // Slot, credit and buffer events
  // ==========================================================================

  assign latch_valid     = first_start;
  assign latch_subband   = start_subband;
  assign release_valid   = second_end;
  assign release_subband = second_context.subband;
  assign release_slot    = second_context.slot;
  assign egress_take     = second_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_freed <= 1'b0;
    end else begin
      slot_freed <= second_end;
    end
  end

  assign busy = (queued != 4'd0) | (inflight != 2'd0);

endmodule
