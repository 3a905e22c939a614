// ----------------------------------------------------------------------------
// seaway_solver_mac.sv  Pipelined complex multiply, align and accumulate
// ----------------------------------------------------------------------------
module seaway_solver_mac #(
  parameter int WIDTH_A           = 48,
  parameter int WIDTH_B           = 26,
  parameter int WIDTH_PRODUCT     = 97,
  parameter int MERGE_SHIFT       = 24,
  parameter int WIDTH_PRELOAD     = 48,
  parameter int WIDTH_ACC         = 106,
  parameter int WINDOW            = 104,
  parameter int WIDTH_TAG         = 8,
  parameter int WIDTH_PRELOAD_TAG = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            in_valid,
  input  logic signed [WIDTH_A-1:0]       in_a_re,
  input  logic signed [WIDTH_A-1:0]       in_a_im,
  input  logic signed [WIDTH_B-1:0]       in_b_re,
  input  logic signed [WIDTH_B-1:0]       in_b_im,
  input  logic                            in_conj_a,
  input  logic                            in_conj_b,
  input  logic                            in_neg,
  input  logic                            in_start,
  input  logic [1:0]                      in_beat,
  input  logic [1:0]                      in_align,
  input  logic [6:0]                      in_shift,
  input  logic [WIDTH_TAG-1:0]            in_tag,
  input  logic [WIDTH_PRELOAD_TAG-1:0]    in_preload_tag,

  output logic [WIDTH_PRELOAD_TAG-1:0]    preload_tag,
  input  logic signed [WIDTH_PRELOAD-1:0] preload_re,
  input  logic signed [WIDTH_PRELOAD-1:0] preload_im,

  output logic                            out_valid,
  output logic signed [WIDTH_ACC-1:0]     out_re,
  output logic signed [WIDTH_ACC-1:0]     out_im,
  output logic [WIDTH_TAG-1:0]            out_tag
);

  localparam int CHUNK      = 5;
  localparam int CHUNKS     = WIDTH_B / CHUNK;
  localparam int TOP_BITS   = WIDTH_B - CHUNK * (CHUNKS - 1);
  localparam int WIDTH_LOW  = WIDTH_A + CHUNK;
  localparam int WIDTH_HIGH = WIDTH_A + TOP_BITS;
  localparam int WIDTH_PROD = WIDTH_A + WIDTH_B;
  localparam int WIDTH_SUM  = WIDTH_PROD + 1;

  // A wide b operand arrives as two beats, its upper part first. The second
  // beat adds the first one's product, shifted by MERGE_SHIFT, so the
  // alignment sees the exact product. Beat 0 is a whole product.
  localparam logic [1:0] BEAT_FIRST  = 2'd1;
  localparam logic [1:0] BEAT_SECOND = 2'd2;

  // ALIGN_NONE adds product and preload unshifted. Otherwise the product is
  // placed PRODUCT_LEFT bits up and the preload PRELOAD_LEFT bits up, and the
  // operand below the top is shifted right by the variable amount. That is
  // the preload under ALIGN_PRODUCT and the product under ALIGN_PRELOAD.
  localparam logic [1:0] ALIGN_NONE    = 2'd0;
  localparam logic [1:0] ALIGN_PRODUCT = 2'd1;
  localparam logic [1:0] ALIGN_PRELOAD = 2'd2;
  localparam int         PRODUCT_LEFT  = WINDOW - 2 * WIDTH_A;
  localparam int         PRELOAD_LEFT  = WINDOW - WIDTH_A;

  typedef struct packed {
    logic                         start;
    logic [1:0]                   beat;
    logic [1:0]                   align;
    logic [6:0]                   shift;
    logic [WIDTH_PRELOAD_TAG-1:0] preload_tag;
    logic [WIDTH_TAG-1:0]         tag;
  } control_t;

  typedef struct packed {
    logic                 start;
    logic [1:0]           align;
    logic [6:0]           shift;
    logic [WIDTH_TAG-1:0] tag;
  } align_t;

  typedef struct packed {
    logic                 start;
    logic [WIDTH_TAG-1:0] tag;
  } accumulate_t;

  // ---------------------------------------------------------------------------
  // Stage 0: operand registers
  // ---------------------------------------------------------------------------
  // Each of the four products has its own copy of its b operand, because
  // every digit of b selects a whole row of partial products.
  logic                      valid0;
  logic signed [WIDTH_A-1:0] a0 [2];
  logic signed [WIDTH_B-1:0] b0 [4];
  logic [3:0]                negate0;
  control_t                  control0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0   <= 1'b0;
      a0[0]    <= '0;
      a0[1]    <= '0;
      b0[0]    <= '0;
      b0[1]    <= '0;
      b0[2]    <= '0;
      b0[3]    <= '0;
      negate0  <= '0;
      control0 <= '0;
    end else begin
      valid0                 <= in_valid;
      a0[0]                  <= in_a_re;
      a0[1]                  <= in_a_im;
      b0[0]                  <= in_b_re;
      b0[1]                  <= in_b_im;
      b0[2]                  <= in_b_re;
      b0[3]                  <= in_b_im;
      negate0[0]             <= in_neg;
      negate0[1]             <= in_neg ^ (in_conj_a ~^ in_conj_b);
      negate0[2]             <= in_neg ^ in_conj_a;
      negate0[3]             <= in_neg ^ in_conj_b;
      control0.start         <= in_start;
      control0.beat          <= in_beat;
      control0.align         <= in_align;
      control0.shift         <= in_shift;
      control0.preload_tag   <= in_preload_tag;
      control0.tag           <= in_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: partial products
  // ---------------------------------------------------------------------------
  // Products 0..3 are a_re*b_re, a_im*b_im, a_im*b_re and a_re*b_im. The b
  // operand is cut into unsigned 5-bit digits and a signed top digit of 5 to
  // 9 bits, so a stage holds one short product.
  logic                         valid1;
  logic signed [WIDTH_LOW-1:0]  low1 [4][CHUNKS-1];
  logic signed [WIDTH_HIGH-1:0] high1 [4];
  logic [3:0]                   negate1;
  control_t                     control1;
  logic signed [WIDTH_A-1:0]    a_of [4];

  function automatic logic signed [WIDTH_LOW-1:0] low_product(
    input logic signed [WIDTH_A-1:0] a,
    input logic signed [WIDTH_B-1:0] b,
    input int                        index
  );
    logic signed [CHUNK:0] digit;
    digit = {1'b0, CHUNK'(b >> (CHUNK * index))};
    return WIDTH_LOW'(a) * WIDTH_LOW'(digit);
  endfunction

  function automatic logic signed [WIDTH_HIGH-1:0] high_product(
    input logic signed [WIDTH_A-1:0] a,
    input logic signed [WIDTH_B-1:0] b
  );
    logic signed [TOP_BITS-1:0] digit;
    digit = TOP_BITS'(b >>> (CHUNK * (CHUNKS - 1)));
    return WIDTH_HIGH'(a) * WIDTH_HIGH'(digit);
  endfunction

  always_comb begin
    a_of[0] = a0[0];
    a_of[1] = a0[1];
    a_of[2] = a0[1];
    a_of[3] = a0[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1   <= 1'b0;
      negate1  <= '0;
      control1 <= '0;
      for (int p = 0; p < 4; p++) begin
        high1[p] <= '0;
        for (int c = 0; c < CHUNKS - 1; c++) begin
          low1[p][c] <= '0;
        end
      end
    end else begin
      valid1   <= valid0;
      negate1  <= negate0;
      control1 <= control0;
      for (int p = 0; p < 4; p++) begin
        high1[p] <= high_product(a_of[p], b0[p]);
        for (int c = 0; c < CHUNKS - 1; c++) begin
          low1[p][c] <= low_product(a_of[p], b0[p], c);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: real products
  // ---------------------------------------------------------------------------
  logic                         valid2;
  logic signed [WIDTH_PROD-1:0] product2 [4];
  logic signed [WIDTH_PROD-1:0] product_sum [4];
  logic [3:0]                   negate2;
  control_t                     control2;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      product_sum[p] = WIDTH_PROD'(high1[p]) <<< (CHUNK * (CHUNKS - 1));
      for (int c = 0; c < CHUNKS - 1; c++) begin
        product_sum[p] = product_sum[p] + (WIDTH_PROD'(low1[p][c]) <<< (CHUNK * c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2   <= 1'b0;
      negate2  <= '0;
      control2 <= '0;
      for (int p = 0; p < 4; p++) begin
        product2[p] <= '0;
      end
    end else begin
      valid2   <= valid1;
      negate2  <= negate1;
      control2 <= control1;
      for (int p = 0; p < 4; p++) begin
        product2[p] <= product_sum[p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: complex combine
  // ---------------------------------------------------------------------------
  logic                        valid3;
  logic signed [WIDTH_SUM-1:0] term [4];
  logic signed [WIDTH_SUM-1:0] combined [2];
  logic signed [WIDTH_SUM-1:0] combined3 [2];
  control_t                    control3;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      term[p] = WIDTH_SUM'(product2[p]) ^ {WIDTH_SUM{negate2[p]}};
    end
    combined[0] = term[0] + term[1] + WIDTH_SUM'(negate2[0]) + WIDTH_SUM'(negate2[1]);
    combined[1] = term[2] + term[3] + WIDTH_SUM'(negate2[2]) + WIDTH_SUM'(negate2[3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3       <= 1'b0;
      combined3[0] <= '0;
      combined3[1] <= '0;
      control3     <= '0;
    end else begin
      valid3       <= valid2;
      combined3[0] <= combined[0];
      combined3[1] <= combined[1];
      control3     <= control2;
    end
  end

  assign preload_tag = control3.preload_tag;

  // ---------------------------------------------------------------------------
  // Stage 4: beat merge and preload
  // ---------------------------------------------------------------------------
  logic                            valid4;
  logic signed [WIDTH_PRODUCT-1:0] merged [2];
  logic signed [WIDTH_PRODUCT-1:0] sum4 [2];
  logic signed [WIDTH_PRELOAD-1:0] preload4 [2];
  align_t                          control4;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      merged[c] = WIDTH_PRODUCT'(combined3[c]);
      if (control3.beat == BEAT_SECOND) begin
        merged[c] = merged[c] + (sum4[c] <<< MERGE_SHIFT);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4      <= 1'b0;
      sum4[0]     <= '0;
      sum4[1]     <= '0;
      preload4[0] <= '0;
      preload4[1] <= '0;
      control4    <= '0;
    end else begin
      valid4      <= valid3 && (control3.beat != BEAT_FIRST);
      sum4[0]     <= merged[0];
      sum4[1]     <= merged[1];
      preload4[0] <= preload_re;
      preload4[1] <= preload_im;
      control4    <= '{start: control3.start, align: control3.align, shift: control3.shift,
                       tag: control3.tag};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: alignment
  // ---------------------------------------------------------------------------
  // The lower operand is placed as it would stand on top and shifted right by
  // in_shift with floor, so one right shifter serves both directions of the
  // fused multiply-add's alignment.
  localparam int WIDTH_PLACED = WIDTH_ACC + PRELOAD_LEFT;

  logic                           valid5;
  logic signed [WIDTH_ACC-1:0]    upper5 [2];
  logic signed [WIDTH_ACC-1:0]    lower5 [2];
  accumulate_t                    control5;
  logic signed [WIDTH_ACC-1:0]    product_wide [2];
  logic signed [WIDTH_ACC-1:0]    preload_wide [2];
  logic signed [WIDTH_PLACED-1:0] placed [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      product_wide[c] = WIDTH_ACC'(sum4[c]);
      preload_wide[c] = WIDTH_ACC'(preload4[c]);
      if (control4.align == ALIGN_PRELOAD) begin
        placed[c] = WIDTH_PLACED'(product_wide[c]) <<< PRODUCT_LEFT;
      end else begin
        placed[c] = {preload_wide[c], {PRELOAD_LEFT{1'b0}}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid5    <= 1'b0;
      upper5[0] <= '0;
      upper5[1] <= '0;
      lower5[0] <= '0;
      lower5[1] <= '0;
      control5  <= '0;
    end else begin
      valid5   <= valid4;
      control5 <= '{start: control4.start, tag: control4.tag};
      for (int c = 0; c < 2; c++) begin
        case (control4.align)
          ALIGN_PRODUCT: upper5[c] <= product_wide[c] <<< PRODUCT_LEFT;
          ALIGN_PRELOAD: upper5[c] <= preload_wide[c] <<< PRELOAD_LEFT;
          default:       upper5[c] <= product_wide[c];
        endcase
        if (control4.align == ALIGN_NONE) begin
          lower5[c] <= preload_wide[c];
        end else begin
          lower5[c] <= WIDTH_ACC'(placed[c] >>> control4.shift);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: accumulate
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_re    <= '0;
      out_im    <= '0;
      out_tag   <= '0;
    end else begin
      out_valid <= valid5;
      out_tag   <= control5.tag;
      if (valid5) begin
        out_re <= (control5.start ? lower5[0] : out_re) + upper5[0];
        out_im <= (control5.start ? lower5[1] : out_im) + upper5[1];
      end
    end
  end

endmodule
