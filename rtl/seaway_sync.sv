// ----------------------------------------------------------------------------
// seaway_sync.sv  Two-stage level synchronizer
// ----------------------------------------------------------------------------
module seaway_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] meta;

  // Bits are synchronized independently. A multi-bit input must be static or
  // Gray coded while it is sampled.
  always_ff @(posedge clk) begin
    meta     <= data_in;
    data_out <= meta;
  end

endmodule
