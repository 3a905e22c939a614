# ----------------------------------------------------------------------------
# def_netlist.tcl  Verilog netlist of a level's DEF
# ----------------------------------------------------------------------------

foreach lef [regexp -all -inline {\S+} $::env(NETLIST_LEFS)] {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $::env(NETLIST_OUT)
