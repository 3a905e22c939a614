# ----------------------------------------------------------------------------
# report_timing.tcl  Top timing in one mode and corner
# ----------------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set mode    $::env(SIGNOFF_MODE)
set corner  $::env(REPORT_CORNER)
set stage   $::env(REPORT_STAGE)
set reports $build/reports
set prefix  $reports/timing_${stage}_${mode}_$corner

foreach lef [regexp -all -inline {\S+} "$::env(TECH_LEF) $::env(CELL_LEFS) $::env(PART_LEF)"] {
    read_lef $lef
}
foreach library [regexp -all -inline {\S+} $::env(REPORT_LIBS)] {
    read_liberty $library
}
read_db $::env(REPORT_SOURCE)

# Clocks are propagated once the tree is built.
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
stage_hook constraints
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Summary and worst endpoints
# ============================================================================

set summary $::env(REPORT_FILE)
report_worst_slack -max -digits 1 > $summary
report_tns -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 >> $summary
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > ${prefix}_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > ${prefix}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt

# ============================================================================
# Tone input
# ============================================================================

# The skid's inputs and the ready output, whose budgets leave no room for
# logic between the two ports.
if {$mode ne "shift"} {
    set tone_inputs [get_ports {tone_in_valid tone_in_data* tone_in_first tone_in_subband* tone_in_probe}]
    set tone_report ${prefix}_tone_in.txt
    report_checks -path_delay max -from $tone_inputs -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $tone_report
    report_checks -path_delay min -from $tone_inputs -group_path_count 5 -endpoint_path_count 1 \
        -digits 1 >> $tone_report
    report_checks -path_delay max -to [get_ports tone_in_ready] -fields {slew cap fanout} -digits 1 >> $tone_report
    report_checks -path_delay max -from $tone_inputs -to [get_ports tone_in_ready] -digits 1 >> $tone_report
}
stage_hook end
