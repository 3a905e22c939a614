// ----------------------------------------------------------------------------
// seaway_cmul.sv  Three-stage exact complex multiplier
// ----------------------------------------------------------------------------
module seaway_cmul (
  input  logic               clk,

  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic               conj_b,
  input  logic               negate,
  input  logic               valid,

  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  logic signed [8:0]  bytes_a_re [2];
  logic signed [8:0]  bytes_a_im [2];
  logic signed [8:0]  bytes_b_re [2];
  logic signed [8:0]  bytes_b_im [2];
  logic        [15:0] part_rr [4];
  logic        [15:0] part_ii [4];
  logic        [15:0] part_ri [4];
  logic        [15:0] part_ir [4];
  logic               conj_1;
  logic               negate_1;
  logic               valid_1;

  logic signed [31:0] rr;
  logic signed [31:0] ii;
  logic signed [31:0] ri;
  logic signed [31:0] ir;
  logic               flip_rr;
  logic               flip_ii;
  logic               flip_ri;
  logic               flip_ir;
  logic               valid_2;

  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  // ==========================================================================
  // Stage 1: byte products
  // ==========================================================================

  // Each 16x16 product is cut into four byte products, the low bytes
  // unsigned. Part index 2p+q takes byte p of a and byte q of b. Every byte
  // product fits 16 bits, part 0 unsigned and the others signed.
  assign bytes_a_re = '{$signed({1'b0, a_re[7:0]}), $signed({a_re[15], a_re[15:8]})};
  assign bytes_a_im = '{$signed({1'b0, a_im[7:0]}), $signed({a_im[15], a_im[15:8]})};
  assign bytes_b_re = '{$signed({1'b0, b_re[7:0]}), $signed({b_re[15], b_re[15:8]})};
  assign bytes_b_im = '{$signed({1'b0, b_im[7:0]}), $signed({b_im[15], b_im[15:8]})};

  for (genvar p = 0; p < 2; p++) begin : g_byte_a
    for (genvar q = 0; q < 2; q++) begin : g_byte_b
      logic signed [15:0] rr_part;
      logic signed [15:0] ii_part;
      logic signed [15:0] ri_part;
      logic signed [15:0] ir_part;

      assign rr_part = bytes_a_re[p] * bytes_b_re[q];
      assign ii_part = bytes_a_im[p] * bytes_b_im[q];
      assign ri_part = bytes_a_re[p] * bytes_b_im[q];
      assign ir_part = bytes_a_im[p] * bytes_b_re[q];

      always_ff @(posedge clk) begin
        part_rr[2 * p + q] <= rr_part;
        part_ii[2 * p + q] <= ii_part;
        part_ri[2 * p + q] <= ri_part;
        part_ir[2 * p + q] <= ir_part;
      end
    end
  end

  always_ff @(posedge clk) begin
    conj_1   <= conj_b;
    negate_1 <= negate;
    valid_1  <= valid;
  end

  // ==========================================================================
  // Stage 2: full products
  // ==========================================================================

  function automatic logic signed [31:0] combine(input logic [15:0] part [4]);
    return (32'($signed(part[3])) <<< 16) + (32'($signed(part[2])) <<< 8) + (32'($signed(part[1])) <<< 8)
           + 32'(part[0]);
  endfunction

  always_ff @(posedge clk) begin
    rr      <= combine(part_rr);
    ii      <= combine(part_ii);
    ri      <= combine(part_ri);
    ir      <= combine(part_ir);
    flip_rr <= negate_1;
    flip_ii <= ~(negate_1 ^ conj_1);
    flip_ri <= negate_1 ^ conj_1;
    flip_ir <= negate_1;
    valid_2 <= valid_1;
  end

  // ==========================================================================
  // Stage 3: signed sums
  // ==========================================================================

  // Negation is folded into the sums as an inverted product plus a carry-in.
  assign sum_re = (33'(rr) ^ {33{flip_rr}}) + (33'(ii) ^ {33{flip_ii}}) + {31'd0, flip_rr & flip_ii, flip_rr ^ flip_ii};
  assign sum_im = (33'(ri) ^ {33{flip_ri}}) + (33'(ir) ^ {33{flip_ir}}) + {31'd0, flip_ri & flip_ir, flip_ri ^ flip_ir};

  // Idle beats leave a zero product, so the accumulator needs no hold mux.
  always_ff @(posedge clk) begin
    product_re <= valid_2 ? sum_re : 33'sd0;
    product_im <= valid_2 ? sum_im : 33'sd0;
  end

endmodule
