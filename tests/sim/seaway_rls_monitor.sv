// ----------------------------------------------------------------------------
// seaway_rls_monitor.sv  Reciprocal and result checks in each RLS sequencer
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module seaway_rls_monitor (
  input logic              clk,
  input logic              rst_n,
  input logic [3:0]        step,
  input logic              issue_done,
  input logic              denominator_capture,
  input logic              normalizing,
  input logic              divider_start,
  input logic              divider_busy,
  input logic              reciprocal_valid,
  input logic [3:0]        result_valid,
  input logic [2:0]        result_code,
  input logic              c_arrival,
  input logic [3:0][127:0] assembly
);

  localparam logic [3:0] STEP_E = 4'd3;
  localparam logic [2:0] CODE_E = 3'd2;

  int                cycle          = 0;
  int                divided_at     = -1;
  int                least_margin   = -1;
  bit                error_only     = 1'b0;
  logic [3:0][127:0] assembly_before;

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      divided_at = -1;
      error_only = 1'b0;
    end else begin

      // Reciprocal handshake
      // In every bench run E issues its last beat 34 or more cycles after the
      // division ends, so a flag raised early changes no port.
      if (reciprocal_valid && (denominator_capture || normalizing || divider_start || divider_busy)) begin
        $error("RLS %m: reciprocal_valid set at cycle %0d while the reciprocal is still being formed",
               cycle);
      end
      if (divider_busy) begin
        divided_at = cycle + 1;
      end
      if (step == STEP_E && issue_done && divided_at >= 0) begin
        if (least_margin < 0 || cycle - divided_at < least_margin) begin
          least_margin = cycle - divided_at;
          $display("NOTE RLS %m: E issued its last beat %0d cycles after the division ended (cycle %0d)",
                   least_margin, cycle);
        end
        divided_at = -1;
      end

      // Results of E
      // An E result goes to the error registers alone. The assembly register
      // is read only for writes, so a stray load shows at no port until a
      // write takes it before a later result has replaced it.
      if (error_only && assembly !== assembly_before) begin
        $error("RLS %m: an E result changed the assembly register at cycle %0d", cycle);
      end
      error_only      = result_valid[3] && (result_code == CODE_E) && !c_arrival;
      assembly_before = assembly;
    end
  end

endmodule

bind seaway_rls_sequencer seaway_rls_monitor u_rls_monitor (
  .clk                 (clk),
  .rst_n               (rst_n),
  .step                (step),
  .issue_done          (issue_done),
  .denominator_capture (denominator_capture),
  .normalizing         (normalizing),
  .divider_start       (divider_start),
  .divider_busy        (divider_busy),
  .reciprocal_valid    (reciprocal_valid),
  .result_valid        (result_valid),
  .result_code         (result_code),
  .c_arrival           (c_arrival),
  .assembly            (assembly)
);
