# ----------------------------------------------------------------------------
# place.tcl  Partition placement, scan stitching and repair
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)

source flow/common/read_kit.tcl
read_db $build/1_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/dont_use.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
stage_hook constraints

# ============================================================================
# Global placement
# ============================================================================

# The cells fill about 45% of the area left beside the memories, so a target
# density a little above that spreads them without starving the bands.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================

source flow/common/scan_stitch.tcl
global_connect

# ============================================================================
# Repair and legalization
# ============================================================================

# Every port that switches gets a buffer of its own, which repair keeps.
# The outputs start at BUFx4, because a port register drives the top's link
# with only 208 ps of the cycle, 33 ps of it lost to the derates.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
stage_hook end

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set reports $build/reports
report_worst_slack -max -digits 1 > $reports/place_wns.txt
report_tns -digits 1 >> $reports/place_wns.txt
report_worst_slack -min -digits 1 >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $reports/place_hold.txt

set registers [all_registers]
set inputs [all_inputs -no_clocks]
report_checks -path_delay max -from $registers -to $registers -group_path_count 50 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/place_internal.txt
report_checks -path_delay max -from $inputs -group_path_count 50 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/place_inputs.txt
report_checks -path_delay max -to [all_outputs] -group_path_count 50 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/place_outputs.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt

# ============================================================================
# Checkpoint
# ============================================================================

write_db $build/2_place.odb
write_def $build/2_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/2_place.v
