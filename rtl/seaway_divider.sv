// ----------------------------------------------------------------------------
// seaway_divider.sv  Serial restoring divider, one quotient bit a cycle
// ----------------------------------------------------------------------------
module seaway_divider #(
  parameter int DIVISOR_BITS  = 24,
  parameter int QUOTIENT_BITS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic [DIVISOR_BITS-1:0]    dividend,
  input  logic [DIVISOR_BITS-1:0]    divisor,
  output logic                       busy,
  output logic                       done,
  output logic [QUOTIENT_BITS-1:0]   quotient
);

  localparam int COUNT_BITS = $clog2(QUOTIENT_BITS + 1);

  logic [DIVISOR_BITS-1:0] remainder;
  logic [DIVISOR_BITS-1:0] divisor_held;
  logic [DIVISOR_BITS:0]   doubled;
  logic [DIVISOR_BITS+1:0] trial;
  logic [COUNT_BITS-1:0]   count;

  // The dividend must be below the divisor, so every remainder fits the
  // divisor's width.
  assign doubled = {remainder, 1'b0};
  assign trial   = {1'b0, doubled} - {2'b00, divisor_held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy  <= 1'b1;
        count <= COUNT_BITS'(QUOTIENT_BITS);
      end else if (busy) begin
        count <= count - 1'b1;
        if (count == COUNT_BITS'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder    <= dividend;
      divisor_held <= divisor;
      quotient     <= '0;
    end else if (busy) begin
      if (trial[DIVISOR_BITS+1]) begin
        remainder <= doubled[DIVISOR_BITS-1:0];
        quotient  <= {quotient[QUOTIENT_BITS-2:0], 1'b0};
      end else begin
        remainder <= trial[DIVISOR_BITS-1:0];
        quotient  <= {quotient[QUOTIENT_BITS-2:0], 1'b1};
      end
    end
  end

endmodule
