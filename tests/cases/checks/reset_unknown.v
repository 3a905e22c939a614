// ----------------------------------------------------------------------------
// reset_unknown.v  Top stub whose TAP enable resets only with TCK running
// ----------------------------------------------------------------------------
module seaway (clk, rst_n, tone_in_valid, tone_in_ready, tone_in_data, tone_in_first, tone_in_subband,
               tone_in_probe, tone_out_valid, tone_out_ready, tone_out_data, tone_out_first, tone_out_subband,
               obs_valid, obs_data, obs_subband, pclk, presetn, apb_paddr, apb_psel, apb_penable, apb_pwrite,
               apb_pwdata, apb_prdata, apb_pready, apb_pslverr, tck, trst_n, tap_tms, tap_tdi, tap_tdo,
               tap_tdo_en, scan_in, scan_out, scan_en, test_mode);
  input clk;
  input rst_n;
  input tone_in_valid;
  output tone_in_ready;
  input [255:0] tone_in_data;
  input tone_in_first;
  input [4:0] tone_in_subband;
  input tone_in_probe;
  output tone_out_valid;
  input tone_out_ready;
  output [255:0] tone_out_data;
  output tone_out_first;
  output [4:0] tone_out_subband;
  input obs_valid;
  input [127:0] obs_data;
  input [4:0] obs_subband;
  input pclk;
  input presetn;
  input [11:0] apb_paddr;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  input tck;
  input trst_n;
  input tap_tms;
  input tap_tdi;
  output tap_tdo;
  output tap_tdo_en;
  input [31:0] scan_in;
  output [31:0] scan_out;
  input scan_en;
  input test_mode;

  // The enable takes trst_n as data, so it stays unknown while TCK is stopped.
  AND2x2_ASAP7_75t_R enable_gate (.A(trst_n), .B(tap_tms), .Y(enable_next));
  DFFHQNx1_ASAP7_75t_R enable_flop (.CLK(tck), .D(enable_next), .QN(enable_n));
  INVx1_ASAP7_75t_R enable_inverter (.A(enable_n), .Y(tap_tdo_en));

  // The accept signal comes from a flop that no reset reaches.
  DFFHQNx1_ASAP7_75t_R ready_flop (.CLK(clk), .D(ready_n), .QN(ready_n));
  INVx1_ASAP7_75t_R ready_inverter (.A(ready_n), .Y(tone_in_ready));

  assign tone_out_valid = 1'b0;
  assign tone_out_data = 256'd0;
  assign tone_out_first = 1'b0;
  assign tone_out_subband = 5'd0;
  assign apb_prdata = 32'd0;
  assign apb_pready = ~presetn ? 1'b0 : apb_penable;
  assign apb_pslverr = 1'b0;
  assign tap_tdo = 1'b0;
  assign scan_out = 32'd0;
endmodule
