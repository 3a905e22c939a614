# ----------------------------------------------------------------------------
# place.tcl  Top placement, scan stitching and repair
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)

source flow/common/read_kit.tcl
read_lef $::env(PART_LEF)
read_liberty $::env(PART_LIB)
read_db $build/1_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/dont_use.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
stage_hook constraints

# ============================================================================
# Global placement
# ============================================================================

# The top's cells fill about a fifth of the rows. A target density near the
# partition's keeps the hub, the solver and the collector compact at their
# ends of the spine instead of spreading them over the west arm.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# ============================================================================
# Collector reset synchronizer
# ============================================================================

# tone_out_valid falls with the collector's synchronized reset through one
# gate, so its synchronizer is moved beside the valid register. Where the
# placer left it, among the collector's other reset loads, the path to the
# port was 500 um long and missed flat setup by 16.8 ps at SS (T21).
set block [ord::get_db_block]
set valid_register [$block findInst {u_collector.output_valid$_DFF_P_}]
if {$valid_register eq "NULL"} {
    error "place: no output valid register in the collector"
}
lassign [$valid_register getLocation] valid_x valid_y
set moved 0
foreach inst [$block getInsts] {
    if {[string match {u_collector_reset.stage*} [$inst getName]]
            && [string match {DFFASRHQN*} [[$inst getMaster] getName]]} {
        $inst setLocation $valid_x $valid_y
        incr moved
    }
}
if {$moved != 2} {
    error "place: expected the two stages of the collector reset synchronizer, found $moved"
}

# ============================================================================
# Scan chains
# ============================================================================

source flow/seaway/scan_stitch.tcl
global_connect

# ============================================================================
# Repair and legalization
# ============================================================================

buffer_ports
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
report_checks -path_delay max -from $registers -to $registers -group_path_count 50 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/place_internal.txt
report_checks -path_delay max -from [all_inputs -no_clocks] -group_path_count 50 -endpoint_path_count 1 \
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
