// ----------------------------------------------------------------------------
// pause_end_check.sv  RLS pause against an empty partition
// ----------------------------------------------------------------------------

// The partition is empty when every tone that arrived has issued its last
// stage-2 step. The count is kept here from the scheduler's ports, so the
// properties do not rest on queued and inflight, which they are about.
module pause_end_check (
  input logic clk,
  input logic rst_n,
  input logic init_done,
  input logic arrive,
  input logic latch_valid,
  input logic release_valid,
  input logic step_valid,
  input logic yielding,
  input logic [3:0] queued,
  input logic [1:0] inflight,
  input logic       first_busy,
  input logic       second_busy
);

  logic       started = 1'b0;
  logic [3:0] tones;
  logic       was_empty;
  logic       arrived_behind_step;
  logic       empty;

  assign empty = (tones == 4'd0);

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tones               <= '0;
      was_empty           <= 1'b1;
      arrived_behind_step <= 1'b0;
    end else begin
      tones               <= tones + 4'(arrive) - 4'(release_valid);
      was_empty           <= empty;
      arrived_behind_step <= empty & arrive & step_valid & init_done;
    end
  end

  // Environment
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end

    // Eight tone-buffer slots, so the hub never sends a ninth tone
    if (tones >= 4'd8) begin
      assume (!arrive);
    end
  end

  // Properties
  always_comb begin
    if (started && rst_n) begin
      // Induction lemmas, proved with the rest
      assert (tones <= 4'd8);
      assert (queued <= 4'd8);
      assert (inflight != 2'd3);
      assert (tones == queued + 4'(inflight));
      assert (inflight >= 2'(first_busy) + 2'(second_busy));

`ifdef EMPTY_HOLD
      if (empty && arrive && init_done && !step_valid) begin
        assert (latch_valid);
      end
      if (arrived_behind_step && init_done) begin
        assert (latch_valid);
      end
`endif
`ifdef EMPTY_END
      if (was_empty) begin
        assert (!yielding);
      end
`endif
`ifdef WINDOW
      assert (!(yielding && empty && !was_empty));
`endif
    end
  end

endmodule

bind seaway_sched pause_end_check u_pause_end_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .init_done     (init_done),
  .arrive        (arrive),
  .latch_valid   (latch_valid),
  .release_valid (release_valid),
  .step_valid    (step_valid),
  .yielding      (yielding),
  .queued        (queued),
  .inflight      (inflight),
  .first_busy    (first_busy),
  .second_busy   (second_busy)
);
