# ----------------------------------------------------------------------------
# report_timing.tcl  Placed top timing in one sign-off mode
# ----------------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set mode    $::env(SIGNOFF_MODE)
set reports $build/reports

source flow/common/read_kit.tcl
read_lef $::env(PART_LEF)
read_liberty $::env(PART_LIB)
read_db $build/2_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
stage_hook constraints
estimate_parasitics -placement

# ============================================================================
# Summary and worst endpoints
# ============================================================================

set summary $reports/timing_$mode.txt
report_worst_slack -max -digits 1 > $summary
report_tns -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 >> $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/timing_${mode}_paths.txt

# ============================================================================
# Tone input
# ============================================================================

# The skid's inputs and the ready output, whose budgets leave no room for
# logic between the two ports.
if {$mode ne "shift"} {
    set tone_inputs [get_ports {tone_in_valid tone_in_data* tone_in_first tone_in_subband* tone_in_probe}]
    set tone_report $reports/timing_${mode}_tone_in.txt
    report_checks -path_delay max -from $tone_inputs -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $tone_report
    report_checks -path_delay max -to [get_ports tone_in_ready] -fields {slew cap fanout} -digits 1 >> $tone_report
    report_checks -path_delay max -from $tone_inputs -to [get_ports tone_in_ready] -digits 1 >> $tone_report
}
stage_hook end
