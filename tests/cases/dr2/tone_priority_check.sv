// ----------------------------------------------------------------------------
// tone_priority_check.sv  Tone steps against RLS requests, two schedulers
// ----------------------------------------------------------------------------

// Both schedulers see the same tones, credits and slots, and each sees an
// engine of its own. Where their pauses run in the same cycles, every step
// and tone event must match, so an RLS request or beat can reach a tone step
// only through the pause.
module tone_priority_check (
  input logic       clk,
  input logic       rst_n,
  input logic       init_done,
  input logic       precancel_en,
  input logic       arrive,
  input logic [1:0] arrive_subband,
  input logic       arrive_probe,
  input logic [2:0] receive_slot,
  input logic [4:0] receive_count,
  input logic [2:0] active_slot,
  input logic [3:0] active_qexp [3],
  input logic       egress_credit,
  input logic       rls_req_a,
  input logic       rls_step_issued_a,
  input logic       rls_take_a,
  input logic       rls_req_b,
  input logic       rls_step_issued_b,
  input logic       rls_take_b
);

  typedef struct packed {
    logic       latch_valid;
    logic [1:0] latch_subband;
    logic       release_valid;
    logic [1:0] release_subband;
    logic       release_slot;
    logic       egress_take;
    logic       slot_freed;
    logic       step_valid;
    logic       step_stage2;
    logic [3:0] step_word;
    logic [2:0] step_tone;
    logic [1:0] step_subband;
    logic [3:0] step_qexp;
    logic       step_pass;
    logic       step_probe;
    logic       issue_valid;
    logic       issue_stage2;
    logic [3:0] issue_word;
    logic [1:0] issue_subband;
    logic       issue_slot;
    logic       busy;
  } events_t;

  events_t events_a;
  events_t events_b;
  logic    started = 1'b0;

  // ==========================================================================
  // Schedulers
  // ==========================================================================

  seaway_sched u_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .init_done       (init_done),
    .precancel_en    (precancel_en),
    .arrive          (arrive),
    .arrive_subband  (arrive_subband),
    .arrive_probe    (arrive_probe),
    .receive_slot    (receive_slot),
    .receive_count   (receive_count),
    .active_slot     (active_slot),
    .active_qexp     (active_qexp),
    .egress_credit   (egress_credit),
    .rls_req         (rls_req_a),
    .rls_step_issued (rls_step_issued_a),
    .rls_take        (rls_take_a),
    .latch_valid     (events_a.latch_valid),
    .latch_subband   (events_a.latch_subband),
    .release_valid   (events_a.release_valid),
    .release_subband (events_a.release_subband),
    .release_slot    (events_a.release_slot),
    .egress_take     (events_a.egress_take),
    .slot_freed      (events_a.slot_freed),
    .step_valid      (events_a.step_valid),
    .step_stage2     (events_a.step_stage2),
    .step_word       (events_a.step_word),
    .step_tone       (events_a.step_tone),
    .step_subband    (events_a.step_subband),
    .step_qexp       (events_a.step_qexp),
    .step_pass       (events_a.step_pass),
    .step_probe      (events_a.step_probe),
    .issue_valid     (events_a.issue_valid),
    .issue_stage2    (events_a.issue_stage2),
    .issue_word      (events_a.issue_word),
    .issue_subband   (events_a.issue_subband),
    .issue_slot      (events_a.issue_slot),
    .busy            (events_a.busy)
  );

  seaway_sched u_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .init_done       (init_done),
    .precancel_en    (precancel_en),
    .arrive          (arrive),
    .arrive_subband  (arrive_subband),
    .arrive_probe    (arrive_probe),
    .receive_slot    (receive_slot),
    .receive_count   (receive_count),
    .active_slot     (active_slot),
    .active_qexp     (active_qexp),
    .egress_credit   (egress_credit),
    .rls_req         (rls_req_b),
    .rls_step_issued (rls_step_issued_b),
    .rls_take        (rls_take_b),
    .latch_valid     (events_b.latch_valid),
    .latch_subband   (events_b.latch_subband),
    .release_valid   (events_b.release_valid),
    .release_subband (events_b.release_subband),
    .release_slot    (events_b.release_slot),
    .egress_take     (events_b.egress_take),
    .slot_freed      (events_b.slot_freed),
    .step_valid      (events_b.step_valid),
    .step_stage2     (events_b.step_stage2),
    .step_word       (events_b.step_word),
    .step_tone       (events_b.step_tone),
    .step_subband    (events_b.step_subband),
    .step_qexp       (events_b.step_qexp),
    .step_pass       (events_b.step_pass),
    .step_probe      (events_b.step_probe),
    .issue_valid     (events_b.issue_valid),
    .issue_stage2    (events_b.issue_stage2),
    .issue_word      (events_b.issue_word),
    .issue_subband   (events_b.issue_subband),
    .issue_slot      (events_b.issue_slot),
    .busy            (events_b.busy)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Tone records have no reset, so both copies start from the same
  // power-up values of them.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_a.tone_subband == u_b.tone_subband);
      assume (u_a.tone_probe == u_b.tone_probe);
      assume (u_a.tone_context == u_b.tone_context);
    end
    assume (u_a.yielding == u_b.yielding);
  end

  // ==========================================================================
  // Property
  // ==========================================================================

  // Fields are compared only where their valid is set, because the reset
  // cycle can load the unreset step and context registers from the power-up
  // state of each copy.
  always_comb begin
    if (started) begin
      assert (events_a.latch_valid == events_b.latch_valid);
      assert (events_a.release_valid == events_b.release_valid);
      assert (events_a.egress_take == events_b.egress_take);
      assert (events_a.slot_freed == events_b.slot_freed);
      assert (events_a.step_valid == events_b.step_valid);
      assert (events_a.issue_valid == events_b.issue_valid);
      assert (events_a.busy == events_b.busy);

      if (events_a.latch_valid) begin
        assert (events_a.latch_subband == events_b.latch_subband);
      end
      if (events_a.release_valid) begin
        assert (events_a.release_subband == events_b.release_subband);
        assert (events_a.release_slot == events_b.release_slot);
      end
      if (events_a.step_valid) begin
        assert (events_a.step_stage2 == events_b.step_stage2);
        assert (events_a.step_word == events_b.step_word);
        assert (events_a.step_tone == events_b.step_tone);
        assert (events_a.step_subband == events_b.step_subband);
        assert (events_a.step_qexp == events_b.step_qexp);
        assert (events_a.step_pass == events_b.step_pass);
        assert (events_a.step_probe == events_b.step_probe);
      end
      if (events_a.issue_valid) begin
        assert (events_a.issue_stage2 == events_b.issue_stage2);
        assert (events_a.issue_word == events_b.issue_word);
        assert (events_a.issue_subband == events_b.issue_subband);
        assert (events_a.issue_slot == events_b.issue_slot);
      end
    end
  end

endmodule
