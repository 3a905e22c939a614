# ----------------------------------------------------------------------------
# route.tcl  Top routing, antennas and fill
# ----------------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set reports $build/reports

# Both corners are loaded, so that hold is repaired at the fast one too.
foreach lef [regexp -all -inline {\S+} "$::env(TECH_LEF) $::env(CELL_LEFS) $::env(PART_LEF)"] {
    read_lef $lef
}
define_corners slow fast
foreach library [regexp -all -inline {\S+} "$::env(LIBS) $::env(PART_LIB)"] {
    read_liberty -corner slow $library
}
foreach library [regexp -all -inline {\S+} "$::env(FAST_LIBS) $::env(PART_FAST_LIB)"] {
    read_liberty -corner fast $library
}
read_db $build/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/dont_use.tcl

# Hold repair may take the delay cells, which give a port input its hold
# delay in a fraction of the area of a string of buffers.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
stage_hook constraints

# Signals take M2 to M7. Over the partitions, whose abstracts close M1 to
# M6, only the vertical M7 is free. M8 and M9 carry the grid alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Global route
# ============================================================================

global_route -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/route_global_wns.txt
report_tns -digits 1 >> $reports/route_global_wns.txt
report_worst_slack -min -digits 1 >> $reports/route_global_wns.txt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Hold is left to the repair on the extracted wires after detailed routing.
# On global routes the fast corner read the tone input registers' clock
# late, and hold buffers added here left those inputs up to 30 ps over
# their hold limit and 8 ps short of setup once extracted.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules and the library has no
# diode, so the repair can only add metal bridges.
repair_antennas -jumper_only
check_antennas -report_file $reports/route_antennas_global.txt

# ============================================================================
# Fill
# ============================================================================

# Every row is filled before detailed routing, taps kept, so that the router
# sees the decap cells' metal. Each threshold flavour needs fill of its own
# implant beside it.
set fill_cells {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer M7 -verbose 1
stage_hook routed

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The fill comes out while timing is repaired on the routed wires, so that
# repair cells find room, and goes back before a last routing pass.
remove_fillers
stage_hook repair
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/route_drc_final.rpt -top_routing_layer M7 -verbose 1
stage_hook routed

check_antennas -report_file $reports/route_antennas.txt
global_connect
stage_hook end

# ============================================================================
# Checkpoint
# ============================================================================

write_db $build/4_route.odb
write_def $build/4_route.def
