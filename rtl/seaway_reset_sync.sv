// ----------------------------------------------------------------------------
// seaway_reset_sync.sv  Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------
module seaway_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic       clear_n;
  logic [1:0] stage;

  // Test mode holds the clear off and the output high, so scan controls every
  // flop behind this synchronizer.
  assign clear_n = reset_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign reset_n_sync = stage[1] | test_mode;

endmodule
