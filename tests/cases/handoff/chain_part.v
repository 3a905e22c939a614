// ----------------------------------------------------------------------------
// chain_part.v  One chain of two flops behind a lockup latch and a buffer
// ----------------------------------------------------------------------------
module seaway_part (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire latched;
 wire first_q;
 wire buffered;
 wire second_d;
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk), .D(scan_in[0]), .Q(latched));
 SDFHx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clk), .D(second_d), .SE(scan_en), .SI(latched), .QN(first_q));
 BUFx2_ASAP7_75t_R hold_buffer (.A(first_q), .Y(buffered));
 INVx1_ASAP7_75t_R logic_inverter (.A(first_q), .Y(second_d));
 SDFHx1_ASAP7_75t_R \second$_DFF_P_  (.CLK(clk), .D(second_d), .SE(scan_en), .SI(buffered), .QN(scan_out[0]));
endmodule
