# ----------------------------------------------------------------------------
# floorplan.tcl  Partition outline, memories, pins, taps and grid
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)

source flow/common/read_kit.tcl
read_verilog $build/synth/seaway_part.v
link_design seaway_part
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
stage_hook constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ============================================================================
# Outline
# ============================================================================

# The side follows from the netlist: its cells, the growth of every flip-flop
# into its scan twin, an allowance for the tree, hold and repair cells that
# the flow adds, and the memories, all at 63% of the core. The allowance is
# the growth measured from the synthesized cells with their scan growth
# (10,208 um2) to the routed cells (10,954 um2) of layout P21, 7.3%
# (specification, Floorplan, Partition).
set target_utilization 0.63
set buffer_allowance   0.073

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFF?QNx1_ASAP7_75t_R [$master getName]]} {
        incr flop_count
    }
}

set db [ord::get_db]
set plain_flop [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan_flop  [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_growth [expr {$flop_count * ([$scan_flop getWidth] - [$plain_flop getWidth]) \
                       * [$scan_flop getHeight] / double($dbu * $dbu)}]
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $buffer_allowance)}]

# A side in whole multiples of 0.54 um fits the site (0.054), the row (0.27)
# and the strap pitch alike.
set grid 0.54
set side [expr {sqrt(($placed_area + $macro_area) / $target_utilization)}]
set side [expr {ceil($side / $grid) * $grid}]

# The outer columns hold two RLS memories each and set the least side.
set column_height [expr {2 * [[$db findMaster fakeram_256x128] getHeight] / double($dbu)}]
set side [expr {max($side, ceil($column_height / $grid) * $grid)}]

puts [format "outline: cells %.0f um2, scan growth %.0f um2 (%d flops), placed %.0f um2, macros %.0f um2" \
          $cell_area $scan_growth $flop_count $placed_area $macro_area]
puts [format "outline: side %.2f um at %.0f%% utilization" $side [expr {100 * $target_utilization}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $side $side] \
    -core_area [list 0 0 $side $side]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ============================================================================
# Memories, scan flops, taps, grid and pins
# ============================================================================

source flow/seaway_part/macros.tcl
source flow/common/scan_swap.tcl

# Rows within the halo of a memory are cut, and a tap stands every 25 um.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

source flow/seaway_part/pdn.tcl

# Pins go in after the grid, so that they keep clear of the M5 straps that
# run down to the south edge.
source flow/seaway_part/pins.tcl
stage_hook end

# ============================================================================
# Checkpoint
# ============================================================================

report_design_area > $build/reports/floorplan_area.txt
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
