# ----------------------------------------------------------------------------
# skew.sdc  Core clock of the skew cases
# ----------------------------------------------------------------------------

create_clock -name clk -period 833 [get_ports clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
