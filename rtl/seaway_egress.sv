// ----------------------------------------------------------------------------
// seaway_egress.sv  Stage-2 subtract, saturate and tone output
// ----------------------------------------------------------------------------
module seaway_egress #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   step_valid,
  input  logic                   step_stage2,
  input  logic [1:0]             step_word,
  input  logic [63:0]            tone_word,

  input  logic                   group_valid,
  input  logic [2:0]             group_index,
  input  logic [3:0]             group_qexp,
  input  logic                   group_pass,
  input  logic                   group_probe,
  input  logic [1:0]             group_subband,
  input  logic [LANES-1:0][95:0] group_sum,

  input  logic                   egress_take,
  output logic                   egress_credit,

  output logic                   tout_valid,
  output logic [63:0]            tout_data,
  output logic                   tout_first,
  input  logic                   tout_credit,

  output logic                   tone_done,
  output logic                   probe_done,
  output logic [1:0]             probe_subband,

  output logic                   busy
);

  logic              stage2_1;
  logic              stage2_2;
  logic [1:0]        word_1;
  logic [1:0]        word_2;
  logic [63:0]       tone_x [2][2];
  logic [63:0]       scaled_x [2];

  logic              scaled_valid;
  logic [2:0]        scaled_index;
  logic              scaled_probe;
  logic [1:0]        scaled_subband;
  logic [19:0]       scaled [4][2];
  logic [31:0]       result [4];

  logic [63:0]       held_data;
  logic              held_valid;
  logic              held_last;
  logic              held_probe;
  logic [1:0]        held_subband;

  logic              tout_credit_q;
  logic [1:0]        credits;

  // ==========================================================================
  // x queue
  // ==========================================================================

  // The x words of a group are read with its Q words. They are taken in the
  // cycle its sums arrive, one cycle before group m+2 overwrites them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_1 <= 1'b0;
      stage2_2 <= 1'b0;
    end else begin
      stage2_1 <= step_valid & step_stage2;
      stage2_2 <= stage2_1;
    end
  end

  always_ff @(posedge clk) begin
    word_1 <= step_word[1:0];
    word_2 <= word_1;
  end

  always_ff @(posedge clk) begin
    if (stage2_2) begin
      tone_x[word_2[1]][word_2[0]] <= tone_word;
    end
  end

  // ==========================================================================
  // Scale
  // ==========================================================================

  // The doubled sum is shifted by 15 - qexp and clamped to 20 bits, which
  // changes no result that does not saturate. A first clamp to 36 bits
  // shortens the shifter.
  function automatic logic [19:0] scale(input logic [47:0] sum, input logic [3:0] qexp);
    logic signed [35:0] clamped;
    logic signed [36:0] shifted;
    if (sum[47:35] != {13{sum[47]}}) begin
      clamped = sum[47] ? {1'b1, 35'd0} : {1'b0, {35{1'b1}}};
    end else begin
      clamped = $signed(sum[35:0]);
    end
    shifted = $signed({clamped, 1'b0}) >>> (4'd15 - qexp);
    if (shifted > 37'sd524287) begin
      return 20'h7FFFF;
    end else if (shifted < -37'sd524288) begin
      return 20'h80000;
    end
    return shifted[19:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      scaled_x[0]    <= tone_x[group_index[0]][0];
      scaled_x[1]    <= tone_x[group_index[0]][1];
      scaled_index   <= group_index;
      scaled_probe   <= group_probe;
      scaled_subband <= group_subband;
      for (int lane = 0; lane < 4; lane++) begin
        scaled[lane][0] <= group_pass ? 20'd0 : scale(group_sum[lane][47:0], group_qexp);
        scaled[lane][1] <= group_pass ? 20'd0 : scale(group_sum[lane][95:48], group_qexp);
      end
    end
  end

  // ==========================================================================
  // Subtract and saturate
  // ==========================================================================

  // y = x - R(B, 15 - qexp) is computed as (2x - u) >>> 1 with u the scaled sum.
  function automatic logic [15:0] subtract(input logic [15:0] x, input logic [19:0] u);
    logic signed [21:0] difference;
    logic signed [20:0] halved;
    difference = (22'($signed(x)) <<< 1) - 22'($signed(u));
    halved     = 21'(difference >>> 1);
    if (halved > 21'sd32767) begin
      return 16'h7FFF;
    end else if (halved < -21'sd32768) begin
      return 16'h8000;
    end
    return halved[15:0];
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_result
    logic [31:0] sample;
    assign sample       = scaled_x[lane / 2][32 * (lane % 2) +: 32];
    assign result[lane] = {subtract(sample[31:16], scaled[lane][1]), subtract(sample[15:0], scaled[lane][0])};
  end

  // ==========================================================================
  // Output beats
  // ==========================================================================

  // Lanes 0 and 1 leave at once, lanes 2 and 3 one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tout_valid    <= 1'b0;
      tout_first    <= 1'b0;
      held_valid    <= 1'b0;
      tone_done     <= 1'b0;
      probe_done    <= 1'b0;
    end else begin
      tout_valid <= scaled_valid | held_valid;
      tout_first <= scaled_valid & (scaled_index == 3'd0);
      held_valid <= scaled_valid;
      tone_done  <= held_valid & held_last;
      probe_done <= held_valid & held_last & held_probe;
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      tout_data    <= {result[1], result[0]};
      held_data    <= {result[3], result[2]};
      held_last    <= (scaled_index == 3'd7);
      held_probe   <= scaled_probe;
      held_subband <= scaled_subband;
    end else if (held_valid) begin
      tout_data <= held_data;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid && held_last) begin
      probe_subband <= held_subband;
    end
  end

  // ==========================================================================
  // Egress credit
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tout_credit_q <= 1'b0;
      credits       <= 2'd1;
    end else begin
      tout_credit_q <= tout_credit;
      credits       <= credits + {1'b0, tout_credit_q} - {1'b0, egress_take};
    end
  end

  assign egress_credit = (credits != 2'd0);

  assign busy = stage2_1 | stage2_2 | group_valid | scaled_valid | held_valid;

endmodule
