// ----------------------------------------------------------------------------
// seaway_lanes.sv  Lane array, operand select and Cx rounding
// ----------------------------------------------------------------------------
module seaway_lanes #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         step_valid,
  input  logic                         step_stage2,
  input  logic [3:0]                   step_word,
  input  logic                         step_zbank,
  input  logic [3:0]                   step_qexp,
  input  logic                         step_pass,
  input  logic                         step_probe,
  input  logic [1:0]                   step_subband,

  input  logic [255:0]                 coef_word,
  input  logic [63:0]                  tone_word,

  input  logic                         rls_req,
  input  logic [LANES-1:0][31:0]       rls_a,
  input  logic [LANES-1:0][31:0]       rls_b,
  input  logic                         rls_conj,
  input  logic                         rls_neg,
  input  logic                         rls_start,
  input  logic                         rls_last,
  input  logic [1:0]                   rls_preload_sel,
  input  logic [7:0]                   rls_tag,
  input  logic [LANES-1:0][95:0]       rls_preload,
  output logic                         rls_take,
  output logic                         rls_res_valid,
  output logic [LANES-1:0][95:0]       rls_res,
  output logic [7:0]                   rls_res_tag,
  output logic [7:0]                   rls_next_tag,

  output logic                         group_valid,
  output logic [2:0]                   group_index,
  output logic [3:0]                   group_qexp,
  output logic                         group_pass,
  output logic                         group_probe,
  output logic [1:0]                   group_subband,
  output logic [LANES-1:0][95:0]       group_sum,

  output logic                         busy
);

  localparam logic [1:0] OWNER_NONE    = 2'd0;
  localparam logic [1:0] OWNER_STAGE1  = 2'd1;
  localparam logic [1:0] OWNER_STAGE2  = 2'd2;
  localparam logic [1:0] OWNER_RLS     = 2'd3;
  localparam logic [1:0] PRELOAD_ZERO  = 2'd0;
  localparam logic [1:0] PRELOAD_SAVED = 2'd1;

  typedef struct packed {
    logic        valid;
    logic [1:0]  owner;
    logic        start;
    logic        last;
    logic [1:0]  preload_sel;
    logic [11:0] tag;
  } beat_t;

  typedef struct packed {
    logic        valid;
    logic        stage2;
    logic [3:0]  word;
    logic        zbank;
    logic [3:0]  qexp;
    logic        pass;
    logic        probe;
    logic [1:0]  subband;
  } step_t;

  step_t             step_0;
  step_t             step_1;
  step_t             step_2;
  step_t             step_3;
  step_t             beat_step;
  logic              tone_beat;
  logic              second;
  logic [1:0]        last_owner;
  logic              resume_stage1;
  logic              resume_rls;
  beat_t             beat;
  beat_t             beat_0;
  logic              operand_conj;
  logic              operand_negate;
  beat_t             beat_1;
  beat_t             beat_2;
  logic              sum_valid;
  logic [1:0]        sum_owner;
  logic              sum_last;
  logic [11:0]       sum_tag;
  logic              result_valid;
  logic [1:0]        result_owner;
  logic              result_last;
  logic [11:0]       result_tag;
  logic [31:0]       z_value [2][4];
  logic [31:0]       z_operand;
  logic [LANES-1:0][95:0] acc;

  // ==========================================================================
  // Step pipeline
  // ==========================================================================

  assign step_0 = '{valid: step_valid, stage2: step_stage2, word: step_word, zbank: step_zbank,
                    qexp: step_qexp, pass: step_pass, probe: step_probe, subband: step_subband};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_1 <= '0;
      step_2 <= '0;
      step_3 <= '0;
    end else begin
      step_1 <= step_0;
      step_2 <= step_1;
      step_3 <= step_2;
    end
  end

  // Steps issue at least two cycles apart, so the two beats of one step never
  // meet those of the next.
  assign tone_beat = beat_step.valid;
  assign second    = ~step_2.valid;
  assign beat_step = step_2.valid ? step_2 : step_3;

  // RLS beats also keep off the slot just before a tone beat, so an
  // interrupted chain always resumes at least three cycles after its last
  // beat, when its save register holds the sum.
  assign rls_take = rls_req & ~(step_1.valid | step_2.valid | step_3.valid);

  // ==========================================================================
  // Beat control
  // ==========================================================================

  assign resume_stage1 = ~second & (beat_step.word != 4'd0) & (last_owner != OWNER_STAGE1);
  assign resume_rls    = ~rls_start & (last_owner != OWNER_RLS);

  always_comb begin
    beat = '0;
    if (tone_beat && !beat_step.stage2) begin
      beat.valid       = 1'b1;
      beat.owner       = OWNER_STAGE1;
      beat.start       = (~second & (beat_step.word == 4'd0)) | resume_stage1;
      beat.last        = second & (beat_step.word == 4'd15);
      beat.preload_sel = resume_stage1 ? PRELOAD_SAVED : PRELOAD_ZERO;
      beat.tag         = {11'd0, beat_step.zbank};
    end else if (tone_beat) begin
      beat.valid       = 1'b1;
      beat.owner       = OWNER_STAGE2;
      beat.start       = ~second & ~beat_step.word[0];
      beat.last        = second & beat_step.word[0];
      beat.preload_sel = PRELOAD_ZERO;
      beat.tag         = {beat_step.word[3:1], beat_step.qexp, beat_step.pass, beat_step.probe,
                          beat_step.subband, 1'b0};
    end else if (rls_take) begin
      beat.valid       = 1'b1;
      beat.owner       = OWNER_RLS;
      beat.start       = rls_start | resume_rls;
      beat.last        = rls_last;
      beat.preload_sel = rls_start ? rls_preload_sel : PRELOAD_SAVED;
      beat.tag         = {4'd0, rls_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_owner <= OWNER_NONE;
    end else if (beat.valid) begin
      last_owner <= beat.owner;
    end
  end

  // Engine conjugate and negate
  always_ff @(posedge clk) begin
    operand_conj   <= ~tone_beat & rls_conj;
    operand_negate <= ~tone_beat & rls_neg;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_0 <= '0;
      beat_1 <= '0;
      beat_2 <= '0;
    end else begin
      beat_0 <= beat;
      beat_1 <= beat_0;
      beat_2 <= beat_1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid    <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      sum_valid    <= beat_2.valid;
      result_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_owner    <= beat_2.owner;
    sum_last     <= beat_2.last;
    sum_tag      <= beat_2.tag;
    result_owner <= sum_owner;
    result_last  <= sum_last;
    result_tag   <= sum_tag;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  assign z_operand = z_value[beat_step.zbank][{beat_step.word[0], second}];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] next_a;
    logic [31:0] next_b;

    always_comb begin
      if (tone_beat) begin
        next_a = coef_word[32 * (4 * second + lane) +: 32];
        next_b = beat_step.stage2 ? z_operand : tone_word[32 * second +: 32];
      end else begin
        next_a = rls_a[lane];
        next_b = rls_b[lane];
      end
    end

    seaway_lane u_lane (
      .clk           (clk),
      .next_a        (next_a),
      .next_b        (next_b),
      .next_preload  (rls_preload[lane]),
      .conj_0        (operand_conj),
      .negate_0      (operand_negate),
      .valid_0       (beat_0.valid),
      .preload_sel_2 (beat_2.preload_sel),
      .preload_rls_2 (beat_2.owner == OWNER_RLS),
      .start_2       (beat_2.valid & beat_2.start),
      .save_tone_4   (result_valid & (result_owner == OWNER_STAGE1)),
      .save_rls_4    (result_valid & (result_owner == OWNER_RLS)),
      .acc           (acc[lane])
    );
  end

  // ==========================================================================
  // Cx rounding
  // ==========================================================================

  function automatic logic [15:0] round_cx(input logic [33:0] value);
    logic signed [34:0] halved;
    logic signed [34:0] rounded;
    halved  = 35'($signed(value)) + 35'sd1;
    rounded = halved >>> 1;
    if (rounded > 35'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -35'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (result_valid && result_last && result_owner == OWNER_STAGE1) begin
      for (int row = 0; row < 4; row++) begin
        z_value[result_tag[0]][row] <= {round_cx(acc[row][95:62]), round_cx(acc[row][47:14])};
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  assign rls_res_valid = result_valid & result_last & (result_owner == OWNER_RLS);
  assign rls_res       = acc;
  assign rls_res_tag   = result_tag[7:0];
  assign rls_next_tag  = sum_tag[7:0];

  assign group_valid   = result_valid & result_last & (result_owner == OWNER_STAGE2);
  assign group_index   = result_tag[11:9];
  assign group_qexp    = result_tag[8:5];
  assign group_pass    = result_tag[4];
  assign group_probe   = result_tag[3];
  assign group_subband = result_tag[2:1];
  assign group_sum     = acc;

  assign busy = step_1.valid | step_2.valid | step_3.valid | beat_0.valid | beat_1.valid
                | beat_2.valid | sum_valid | result_valid;

endmodule
