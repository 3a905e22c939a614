// ----------------------------------------------------------------------------
// seaway_solver_normalize.sv  Floating normalization of accumulator results
// ----------------------------------------------------------------------------
module seaway_solver_normalize #(
  parameter int WIDTH_IN  = 106,
  parameter int WIDTH_OUT = 48,
  parameter int WIDTH_EXP = 12,
  parameter int WIDTH_TAG = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic signed [WIDTH_IN-1:0]  in_re,
  input  logic signed [WIDTH_IN-1:0]  in_im,
  input  logic signed [WIDTH_EXP-1:0] in_exponent,
  input  logic [WIDTH_TAG-1:0]        in_tag,
  output logic                        out_valid,
  output logic signed [WIDTH_OUT-1:0] out_re,
  output logic signed [WIDTH_OUT-1:0] out_im,
  output logic signed [WIDTH_EXP-1:0] out_exponent,
  output logic                        out_zero,
  output logic [WIDTH_TAG-1:0]        out_tag
);

  // The mantissa is R(v, sh) with sh = bitlength(max |v|) - (WIDTH_OUT - 1),
  // or R(v, sh + 1) when the first rounds up to 2^(WIDTH_OUT - 1). Both come
  // from one shifted value u = floor(v / 2^(sh-1)), as (u + 1) >> 1 and
  // (u + 2) >> 2. With L = bitlength, u = floor(v * 2^WIDTH_OUT / 2^L), so
  // the shift is a right shift by L alone.
  localparam int WIDTH_U      = WIDTH_OUT + 2;
  localparam int WIDTH_PLACED = WIDTH_IN + WIDTH_OUT;
  localparam int WIDTH_LENGTH = $clog2(WIDTH_IN + 1);

  // ---------------------------------------------------------------------------
  // Stage 1: magnitudes
  // ---------------------------------------------------------------------------
  logic                        valid1;
  logic signed [WIDTH_IN-1:0]  value1 [2];
  logic [WIDTH_IN-1:0]         magnitude1;
  logic signed [WIDTH_EXP-1:0] exponent1;
  logic [WIDTH_TAG-1:0]        tag1;
  logic [WIDTH_IN-1:0]         magnitude [2];

  // The OR of the two magnitudes has the bit length of the larger one.
  always_comb begin
    magnitude[0] = in_re[WIDTH_IN-1] ? WIDTH_IN'(-in_re) : WIDTH_IN'(in_re);
    magnitude[1] = in_im[WIDTH_IN-1] ? WIDTH_IN'(-in_im) : WIDTH_IN'(in_im);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1     <= 1'b0;
      value1[0]  <= '0;
      value1[1]  <= '0;
      magnitude1 <= '0;
      exponent1  <= '0;
      tag1       <= '0;
    end else begin
      valid1     <= in_valid;
      value1[0]  <= in_re;
      value1[1]  <= in_im;
      magnitude1 <= magnitude[0] | magnitude[1];
      exponent1  <= in_exponent;
      tag1       <= in_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: leading one
  // ---------------------------------------------------------------------------
  logic                        valid2;
  logic signed [WIDTH_IN-1:0]  value2 [2];
  logic [WIDTH_LENGTH-1:0]     length2;
  logic                        zero2;
  logic signed [WIDTH_EXP-1:0] exponent2;
  logic [WIDTH_TAG-1:0]        tag2;
  logic [WIDTH_LENGTH-1:0]     length;

  always_comb begin
    length = '0;
    for (int b = 0; b < WIDTH_IN; b++) begin
      if (magnitude1[b]) begin
        length = WIDTH_LENGTH'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2    <= 1'b0;
      value2[0] <= '0;
      value2[1] <= '0;
      length2   <= '0;
      zero2     <= 1'b0;
      exponent2 <= '0;
      tag2      <= '0;
    end else begin
      valid2    <= valid1;
      value2[0] <= value1[0];
      value2[1] <= value1[1];
      length2   <= length;
      zero2     <= (magnitude1 == '0);
      exponent2 <= exponent1;
      tag2      <= tag1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: shift
  // ---------------------------------------------------------------------------
  logic                           valid3;
  logic signed [WIDTH_U-1:0]      scaled3 [2];
  logic                           zero3;
  logic signed [WIDTH_EXP-1:0]    exponent3;
  logic [WIDTH_TAG-1:0]           tag3;
  logic signed [WIDTH_PLACED-1:0] placed [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      placed[c] = {value2[c], {WIDTH_OUT{1'b0}}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3     <= 1'b0;
      scaled3[0] <= '0;
      scaled3[1] <= '0;
      zero3      <= 1'b0;
      exponent3  <= '0;
      tag3       <= '0;
    end else begin
      valid3    <= valid2;
      zero3     <= zero2;
      exponent3 <= exponent2 + WIDTH_EXP'(length2) - WIDTH_EXP'(WIDTH_OUT - 1);
      tag3      <= tag2;
      for (int c = 0; c < 2; c++) begin
        scaled3[c] <= WIDTH_U'(placed[c] >>> length2);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: rounding
  // ---------------------------------------------------------------------------
  // u lies in [-2^(WIDTH_OUT), 2^(WIDTH_OUT) - 1], and (u + 1) >> 1 reaches
  // 2^(WIDTH_OUT - 1) in magnitude only at those two ends. The test reads u
  // directly, beside the rounding adders rather than after them.
  localparam logic signed [WIDTH_U-1:0] U_HIGH = WIDTH_U'((64'd1 << WIDTH_OUT) - 64'd1);
  localparam logic signed [WIDTH_U-1:0] U_LOW  = -WIDTH_U'(64'd1 << WIDTH_OUT);

  logic signed [WIDTH_U-1:0] once  [2];
  logic signed [WIDTH_U-1:0] twice [2];
  logic                      overflow;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      once[c]  = (scaled3[c] + WIDTH_U'(1)) >>> 1;
      twice[c] = (scaled3[c] + WIDTH_U'(2)) >>> 2;
    end
    overflow = (scaled3[0] == U_HIGH) || (scaled3[0] == U_LOW) ||
               (scaled3[1] == U_HIGH) || (scaled3[1] == U_LOW);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_re       <= '0;
      out_im       <= '0;
      out_exponent <= '0;
      out_zero     <= 1'b0;
      out_tag      <= '0;
    end else begin
      out_valid <= valid3;
      out_tag   <= tag3;
      out_zero  <= zero3;
      if (zero3) begin
        out_re       <= '0;
        out_im       <= '0;
        out_exponent <= '0;
      end else if (overflow) begin
        out_re       <= twice[0][WIDTH_OUT-1:0];
        out_im       <= twice[1][WIDTH_OUT-1:0];
        out_exponent <= exponent3 + WIDTH_EXP'(1);
      end else begin
        out_re       <= once[0][WIDTH_OUT-1:0];
        out_im       <= once[1][WIDTH_OUT-1:0];
        out_exponent <= exponent3;
      end
    end
  end

endmodule
