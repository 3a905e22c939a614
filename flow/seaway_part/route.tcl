# ----------------------------------------------------------------------------
# route.tcl  Partition routing, antennas and fill
# ----------------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set reports $build/reports

# Both corners are loaded, so that hold is repaired at the fast one too.
foreach lef [regexp -all -inline {\S+} "$::env(TECH_LEF) $::env(CELL_LEFS)"] {
    read_lef $lef
}
define_corners slow fast
foreach library [regexp -all -inline {\S+} $::env(LIBS)] {
    read_liberty -corner slow $library
}
foreach library [regexp -all -inline {\S+} $::env(FAST_LIBS)] {
    read_liberty -corner fast $library
}
read_db $build/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/dont_use.tcl
stage_hook constraints

# M1 serves only to reach pins, and M6 is the top signal layer. The M6
# supply straps stay as the grid made them.
set_routing_layers -signal M2-M6 -clock M4-M6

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

# Hold is repaired with 12 ps in hand. Port budgets count from one reference
# register, which a session with both corners picks as a compromise, so input
# hold at the fast corner reads 5 to 10 ps better here than at sign-off.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/route_repaired_wns.txt
report_tns -digits 1 >> $reports/route_repaired_wns.txt
report_worst_slack -min -digits 1 >> $reports/route_repaired_wns.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $reports/route_repaired_setup.txt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules and the library has no
# diode, so the repair can only add metal bridges, and finds none to add.
repair_antennas -jumper_only
check_antennas -report_file $reports/route_antennas_global.txt

# ============================================================================
# Fill
# ============================================================================

# Every row is filled, taps kept, before detailed routing, so that the
# router sees the decap cells' metal. Each threshold flavour needs fill of
# its own implant beside it.
set fill_cells {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer M6 -verbose 1
stage_hook routed

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The fill comes out while timing is repaired on the routed wires, because
# the hold cells for the input ports need room in the full rows beside the
# south edge. It goes back before a last routing pass.
remove_fillers
stage_hook repair
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/route_drc_final.rpt -top_routing_layer M6 -verbose 1
stage_hook routed

check_antennas -report_file $reports/route_antennas.txt
global_connect
stage_hook end

# ============================================================================
# Checkpoint
# ============================================================================

write_db $build/4_route.odb
write_def $build/4_route.def
