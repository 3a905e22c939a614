// ----------------------------------------------------------------------------
// seaway_rls_round.sv  Lane result rounding and saturation
// ----------------------------------------------------------------------------
module seaway_rls_round (
  input  logic          clk,
  input  logic [47:0]   value,
  input  logic [4:0]    shift_less_one,
  input  logic [2:0]    clamp,
  output logic [16:0]   result,
  output logic          clipped
);

  localparam logic [2:0] CLAMP_S16       = 3'd0;
  localparam logic [2:0] CLAMP_SYMMETRIC = 3'd1;
  localparam logic [2:0] CLAMP_DIAGONAL  = 3'd2;

  // Every rounded chain result fits 34 bits once shifted (the U sum needs
  // 37 bits before its shift of 15).
  localparam int STAGE_BITS = 34;

  logic       signed [STAGE_BITS-1:0]  shifted;
  logic       signed [STAGE_BITS-1:0]  first;
  logic       signed [STAGE_BITS-1:0]  second;
  logic       signed [STAGE_BITS-1:0]  incremented;
  logic [2:0] clamp_first;
  logic [2:0] clamp_second;
  logic       fits_16;
  logic       negative;

  // R(v, s) is taken as floor((floor(v / 2^(s-1)) + 1) / 2), which lets the
  // shift and the rounding add sit in separate stages
  assign shifted     = STAGE_BITS'($signed(value) >>> shift_less_one);
  assign incremented = first + STAGE_BITS'(1);

  always_ff @(posedge clk) begin
    first        <= shifted;
    clamp_first  <= clamp;
    second       <= incremented >>> 1;
    clamp_second <= clamp_first;
  end

  // Saturation
  assign negative = second[STAGE_BITS-1];
  assign fits_16  = (second[STAGE_BITS-1:15] == '0) | (second[STAGE_BITS-1:15] == '1);

  always_ff @(posedge clk) begin
    clipped <= 1'b0;
    result  <= second[16:0];
    case (clamp_second)
      CLAMP_S16: begin
        if (!fits_16) begin
          result  <= negative ? 17'h1_8000 : 17'h0_7fff;
          clipped <= 1'b1;
        end
      end
      CLAMP_SYMMETRIC: begin
        if (!fits_16 || second[15:0] == 16'h8000) begin
          result  <= negative ? 17'h1_8001 : 17'h0_7fff;
          clipped <= 1'b1;
        end
      end
      CLAMP_DIAGONAL: begin
        if (negative) begin
          result  <= '0;
          clipped <= 1'b1;
        end else if (!fits_16) begin
          result  <= 17'h0_7fff;
          clipped <= 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
