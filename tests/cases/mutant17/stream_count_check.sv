// ----------------------------------------------------------------------------
// stream_count_check.sv  Property that survivor 17 cannot change count
// ----------------------------------------------------------------------------

// after_pop[1] is set only when a buffer pops while empty or holds two
// words. Where it is 0 in every state reachable from the reset, the mutant's
// count follows the original's in every cycle.
module stream_count_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] after_pop
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Any power-up state, then one cycle of reset
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started) begin
      assert (!after_pop[1]);
    end
  end

endmodule

bind seaway_rls_stream : seaway_rls_sequencer.`STREAM stream_count_check u_count_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .after_pop (after_pop)
);
