# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level with gatesyn
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set sdc_file  $::env(SYNTH_SDC)
set threads   $::env(SYNTH_THREADS)
set rtl_dir   $::env(SYNTH_RTL_DIR)
set libraries [regexp -all -inline {\S+} $::env(SYNTH_LIBS)]
set blackbox  [string trim [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]]
set kept      [string trim [expr {[info exists ::env(SYNTH_KEEP)] ? $::env(SYNTH_KEEP) : ""}]]
set effort    [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]

file mkdir $out_dir
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# The first library sets the units (ps, fF), so the memories come last.
foreach library $libraries {
    read_liberty $library
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef [regexp -all -inline {\S+} $::env(SYNTH_CELL_LEFS)] {
    read_lef $lef
}

# Synthesis may choose only the flip-flops whose scan twin has the same pins
# and polarity (DFFHQNx1 for SDFHx1, DFFLQNx1 for SDFLx1), all RVT, and the
# asynchronous-clear flop of the reset synchronizers. Scan flops, latches and
# clock gates come from the RTL's wrappers or from the scan step alone.
set_dont_use -quiet {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4*
    DFFHQNx2* DFFHQNx3* DFFLQNx2* DFFLQNx3*
    DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ============================================================================
# Design
# ============================================================================

foreach module $blackbox {
    read_rtl -blackbox $module
}

# One module a file, named after it, so the folder gives every module below
# the top and nothing else is read.
read_rtl -top $top -unit_per_file -library_dir $rtl_dir $rtl_dir/$top.sv

# Registers keep their names and stay apart, for the equivalence check and
# for the register lists of sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$kept ne ""} {
    set_keep_hierarchy -in_place $kept
}

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, so the tree's latency must not shorten them here.
set_clock_latency 0 [all_clocks]

# ============================================================================
# Synthesis
# ============================================================================

synthesize -effort $effort -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_netlist -flat -paths $out_dir/$top.v
