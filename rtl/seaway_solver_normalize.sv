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
  // the shift is a right shift by L alone, here by the leading one's
  // position L - 1 from v * 2^(WIDTH_OUT - 1).
  localparam int WIDTH_U        = WIDTH_OUT + 2;
  localparam int WIDTH_PLACED   = WIDTH_IN + WIDTH_OUT - 1;
  localparam int LEVELS         = $clog2(WIDTH_IN);
  localparam int WIDTH_POSITION = LEVELS;
  localparam int WIDTH_TREE     = 1 << LEVELS;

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
  // A tree of pairs gives the position in LEVELS levels of one mux each,
  // where a scan from the low end would chain through every bit.
  logic                        valid2;
  logic signed [WIDTH_IN-1:0]  value2 [2];
  logic [WIDTH_POSITION-1:0]   position2;
  logic                        zero2;
  logic signed [WIDTH_EXP-1:0] exponent2;
  logic [WIDTH_TAG-1:0]        tag2;
  logic                        found [LEVELS+1][WIDTH_TREE];
  logic [WIDTH_POSITION-1:0]   place [LEVELS+1][WIDTH_TREE];

  always_comb begin
    for (int b = 0; b < WIDTH_TREE; b++) begin
      found[0][b] = (b < WIDTH_IN) ? magnitude1[b] : 1'b0;
      place[0][b] = '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int g = 0; g < WIDTH_TREE; g++) begin
        found[level][g] = 1'b0;
        place[level][g] = '0;
        if (g < (WIDTH_TREE >> level)) begin
          found[level][g] = found[level-1][2*g+1] | found[level-1][2*g];
          if (found[level-1][2*g+1]) begin
            place[level][g] = place[level-1][2*g+1] | WIDTH_POSITION'(1 << (level - 1));
          end else begin
            place[level][g] = place[level-1][2*g];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2    <= 1'b0;
      value2[0] <= '0;
      value2[1] <= '0;
      position2 <= '0;
      zero2     <= 1'b0;
      exponent2 <= '0;
      tag2      <= '0;
    end else begin
      valid2    <= valid1;
      value2[0] <= value1[0];
      value2[1] <= value1[1];
      position2 <= place[LEVELS][0];
      zero2     <= !found[LEVELS][0];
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
      placed[c] = {value2[c], {(WIDTH_OUT-1){1'b0}}};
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
      exponent3 <= exponent2 + WIDTH_EXP'(position2) - WIDTH_EXP'(WIDTH_OUT - 2);
      tag3      <= tag2;
      for (int c = 0; c < 2; c++) begin
        scaled3[c] <= WIDTH_U'(placed[c] >>> position2);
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
