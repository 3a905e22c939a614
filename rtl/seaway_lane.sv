// ----------------------------------------------------------------------------
// seaway_lane.sv  Complex multiply-accumulate lane
// ----------------------------------------------------------------------------
module seaway_lane (
  input  logic        clk,

  input  logic [31:0] next_a,
  input  logic [31:0] next_b,
  input  logic [95:0] next_preload,

  input  logic        conj_0,
  input  logic        negate_0,
  input  logic        valid_0,
  input  logic [1:0]  preload_sel_2,
  input  logic        preload_rls_2,
  input  logic        start_2,
  input  logic        save_tone_4,
  input  logic        save_rls_4,

  output logic [95:0] acc
);

  localparam logic [1:0] PRELOAD_SAVED = 2'd1;
  localparam logic [1:0] PRELOAD_GIVEN = 2'd2;

  logic        [31:0] operand_a;
  logic        [31:0] operand_b;
  logic        [95:0] preload_0;
  logic        [95:0] preload_1;
  logic        [95:0] preload_2;
  logic        [95:0] preload_3;
  logic        [95:0] tone_save;
  logic        [95:0] rls_save;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [47:0] acc_re;
  logic signed [47:0] acc_im;
  logic               start_re;
  logic               start_im;
  logic signed [47:0] base_re;
  logic signed [47:0] base_im;

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    operand_a <= next_a;
    operand_b <= next_b;
    preload_0 <= next_preload;
  end

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  seaway_cmul u_cmul (
    .clk        (clk),
    .a_re       (operand_a[15:0]),
    .a_im       (operand_a[31:16]),
    .b_re       (operand_b[15:0]),
    .b_im       (operand_b[31:16]),
    .conj_b     (conj_0),
    .negate     (negate_0),
    .valid      (valid_0),
    .product_re (product_re),
    .product_im (product_im)
  );

  // ==========================================================================
  // Preload
  // ==========================================================================

  // A given preload travels beside its beat, because the engine may send one
  // every cycle.
  always_ff @(posedge clk) begin
    preload_1 <= preload_0;
    preload_2 <= preload_1;
  end

  always_ff @(posedge clk) begin
    case (preload_sel_2)
      PRELOAD_SAVED: preload_3 <= preload_rls_2 ? rls_save : tone_save;
      PRELOAD_GIVEN: preload_3 <= preload_2;
      default:       preload_3 <= '0;
    endcase
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  // Each half has its own start register, which keeps the select off a
  // lane-wide fan-out in the accumulate loop.
  always_ff @(posedge clk) begin
    start_re <= start_2;
    start_im <= start_2;
  end

  assign base_re = start_re ? $signed(preload_3[47:0])  : acc_re;
  assign base_im = start_im ? $signed(preload_3[95:48]) : acc_im;

  always_ff @(posedge clk) begin
    acc_re <= base_re + 48'(product_re);
    acc_im <= base_im + 48'(product_im);
  end

  assign acc = {acc_im, acc_re};

  // ==========================================================================
  // Save registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (save_tone_4) begin
      tone_save <= acc;
    end
    if (save_rls_4) begin
      rls_save <= acc;
    end
  end

endmodule
