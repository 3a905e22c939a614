// ----------------------------------------------------------------------------
// seaway_solver_round.sv  Rounding shift and saturation of Q values
// ----------------------------------------------------------------------------
module seaway_solver_round #(
  parameter int WIDTH_IN    = 76,
  parameter int WIDTH_OUT   = 16,
  parameter int WIDTH_SHIFT = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic signed [WIDTH_IN-1:0]    in_re,
  input  logic signed [WIDTH_IN-1:0]    in_im,
  input  logic signed [WIDTH_SHIFT-1:0] in_shift,
  output logic                          out_valid,
  output logic signed [WIDTH_OUT-1:0]   out_re,
  output logic signed [WIDTH_OUT-1:0]   out_im
);

  // The result is S(R(v, s)) with R(v, s) = floor((u + 1) / 2) for
  // u = floor(v * 2^(1-s)), which also covers s <= 0. Only a window of u two
  // bits wider than the result is formed. A value whose bits above position
  // WIDTH_OUT + s are not all sign bits lies outside that window and
  // saturates. Shifts beyond the clamps give the same results as the clamps.
  localparam int WIDTH_U   = WIDTH_OUT + 2;
  localparam int MAX_RIGHT = WIDTH_IN;
  localparam int MAX_LEFT  = WIDTH_OUT;

  typedef logic signed [WIDTH_U-1:0] window_t;

  // ---------------------------------------------------------------------------
  // Stage 1: window and range
  // ---------------------------------------------------------------------------
  logic signed [7:0] shift;
  logic [7:0]        threshold;
  logic              valid1;
  window_t           window1  [2];
  logic [1:0]        outside1;
  logic [1:0]        negative1;
  window_t           window   [2];
  logic [1:0]        outside;
  logic [1:0]        negative;

  function automatic window_t shifted(
    input logic signed [WIDTH_IN-1:0] value,
    input logic signed [7:0]          amount
  );
    if (amount > 8'sd1) begin
      return window_t'(value >>> (amount - 8'sd1));
    end
    return window_t'(value <<< (8'sd1 - amount));
  endfunction

  function automatic logic out_of_window(
    input logic signed [WIDTH_IN-1:0] value,
    input logic [7:0]                 lowest
  );
    logic differs;
    differs = 1'b0;
    for (int b = 0; b < WIDTH_IN; b++) begin
      if (8'(b) >= lowest && value[b] != value[WIDTH_IN-1]) begin
        differs = 1'b1;
      end
    end
    return differs;
  endfunction

  always_comb begin
    shift = 8'(in_shift);
    if (shift > 8'(MAX_RIGHT)) begin
      shift = 8'(MAX_RIGHT);
    end else if (shift < -8'(MAX_LEFT)) begin
      shift = -8'(MAX_LEFT);
    end
    threshold   = 8'(shift + 8'(WIDTH_OUT));
    window[0]   = shifted(in_re, shift);
    window[1]   = shifted(in_im, shift);
    outside[0]  = out_of_window(in_re, threshold);
    outside[1]  = out_of_window(in_im, threshold);
    negative[0] = in_re[WIDTH_IN-1];
    negative[1] = in_im[WIDTH_IN-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1     <= 1'b0;
      window1[0] <= '0;
      window1[1] <= '0;
      outside1   <= '0;
      negative1  <= '0;
    end else begin
      valid1     <= in_valid;
      window1[0] <= window[0];
      window1[1] <= window[1];
      outside1   <= outside;
      negative1  <= negative;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: rounding and saturation
  // ---------------------------------------------------------------------------
  localparam logic signed [WIDTH_OUT-1:0] HIGH = {1'b0, {(WIDTH_OUT-1){1'b1}}};
  localparam logic signed [WIDTH_OUT-1:0] LOW  = {1'b1, {(WIDTH_OUT-1){1'b0}}};

  logic signed [WIDTH_U:0]     rounded [2];
  logic signed [WIDTH_OUT-1:0] result  [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      rounded[c] = ((WIDTH_U+1)'(window1[c]) + (WIDTH_U+1)'(1)) >>> 1;
      if (outside1[c]) begin
        result[c] = negative1[c] ? LOW : HIGH;
      end else if (rounded[c] > (WIDTH_U+1)'(HIGH)) begin
        result[c] = HIGH;
      end else if (rounded[c] < (WIDTH_U+1)'(LOW)) begin
        result[c] = LOW;
      end else begin
        result[c] = WIDTH_OUT'(rounded[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_re    <= '0;
      out_im    <= '0;
    end else begin
      out_valid <= valid1;
      out_re    <= result[0];
      out_im    <= result[1];
    end
  end

endmodule
