// ----------------------------------------------------------------------------
// seaway_solver_divider.sv  Serial restoring divider, one bit a cycle
// ----------------------------------------------------------------------------
module seaway_solver_divider #(
  parameter int WIDTH_DEN = 48,
  parameter int WIDTH_QUO = 48
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           start,
  input  logic [WIDTH_DEN+WIDTH_QUO-1:0] numerator,
  input  logic [WIDTH_DEN-1:0]           denominator,
  output logic                           done,
  output logic [WIDTH_QUO-1:0]           quotient
);

  localparam int COUNT_BITS = $clog2(WIDTH_QUO + 1);

  // The numerator must be below denominator * 2^WIDTH_QUO, so the first
  // partial remainder is below the denominator.
  logic [WIDTH_DEN-1:0]    remainder;
  logic [WIDTH_QUO-1:0]    low_bits;
  logic [WIDTH_DEN-1:0]    divisor;
  logic [COUNT_BITS-1:0]   count;
  logic                    running;
  logic [WIDTH_DEN:0]      shifted;
  logic [WIDTH_DEN+1:0]    trial;

  assign shifted = {remainder, low_bits[WIDTH_QUO-1]};
  assign trial   = {1'b0, shifted} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remainder <= '0;
      low_bits  <= '0;
      divisor   <= '0;
      count     <= '0;
      running   <= 1'b0;
      quotient  <= '0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        remainder <= numerator[WIDTH_DEN+WIDTH_QUO-1:WIDTH_QUO];
        low_bits  <= numerator[WIDTH_QUO-1:0];
        divisor   <= denominator;
        count     <= COUNT_BITS'(WIDTH_QUO);
        running   <= 1'b1;
      end else if (running) begin
        low_bits <= low_bits << 1;
        if (trial[WIDTH_DEN+1]) begin
          remainder <= shifted[WIDTH_DEN-1:0];
          quotient  <= {quotient[WIDTH_QUO-2:0], 1'b0};
        end else begin
          remainder <= trial[WIDTH_DEN-1:0];
          quotient  <= {quotient[WIDTH_QUO-2:0], 1'b1};
        end
        count <= count - 1'b1;
        if (count == COUNT_BITS'(1)) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

endmodule
