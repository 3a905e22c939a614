# ----------------------------------------------------------------------------
# floorplan.tcl  L-shaped outline, partitions, pins, taps and grid
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)

source flow/common/read_kit.tcl
read_lef $::env(PART_LEF)
read_liberty $::env(PART_LIB)
read_verilog $build/synth/seaway.v
link_design seaway
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
stage_hook constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ============================================================================
# Outline
# ============================================================================

# The die is an L around the uplink front-end, whose notch takes the
# north-east 70% of the width and 60% of the height. The south arm holds the
# row of four partitions and the spine above it, and the west arm holds the
# strip along the west edge, W0, W1 and the channel to the notch. Each arm
# must hold its contents at its share of the outline, so the larger of the
# two needs sets each side.
set part_master [$db findMaster seaway_part]
set side_x [expr {[$part_master getWidth] / double($dbu)}]
set side_y [expr {[$part_master getHeight] / double($dbu)}]

set channel       12.0
set spine_least   63.0
set strip_least   36.0
set notch_width   0.70
set notch_height  0.60

set width_row  [expr {4 * $side_x + 3 * $channel}]
set width_arm  [expr {($strip_least + $side_x + $channel) / (1.0 - $notch_width)}]
set height_arm [expr {($side_y + $spine_least) / (1.0 - $notch_height)}]
set height_col [expr {(2 * $side_y + $channel) / $notch_height}]

# The width rounds up to 0.54 um and the height to 1.35 um, so that the notch
# corner falls on the site grid (0.054 um) and on a row boundary (0.27 um).
set width  [expr {ceil(max($width_row, $width_arm) / 0.54 - 1e-6) * 0.54}]
set height [expr {ceil(max($height_arm, $height_col) / 1.35 - 1e-6) * 1.35}]
set arm_width  [expr {round((1.0 - $notch_width) * $width * 1000) / 1000.0}]
set arm_height [expr {round((1.0 - $notch_height) * $height * 1000) / 1000.0}]

puts [format "outline: partition %.2f x %.2f um, channel %.1f um" $side_x $side_y $channel]
puts [format "outline: width needs %.2f (south row) and %.2f (west arm) um" $width_row $width_arm]
puts [format "outline: height needs %.2f (south arm) and %.2f (west arm) um" $height_arm $height_col]
puts [format "outline: die %.3f x %.3f um, notch corner at (%.3f, %.3f)" $width $height $arm_width $arm_height]
puts [format "outline: notch %.3f x %.3f um (%.1f%% x %.1f%%)" \
          [expr {$width - $arm_width}] [expr {$height - $arm_height}] \
          [expr {100 * ($width - $arm_width) / $width}] [expr {100 * ($height - $arm_height) / $height}]]

set outline [list \
    0          0 \
    $width     0 \
    $width     $arm_height \
    $arm_width $arm_height \
    $arm_width $height \
    0          $height]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $outline
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The row along the notch's south edge would have its upper rail on the die
# edge, where the grid draws no rail, so that row goes.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] == round($arm_height * $dbu) && [$box xMax] > round($arm_width * $dbu)} {
        puts "outline: row [$row getName] under the notch edge removed"
        odb::dbRow_destroy $row
    }
}

# ============================================================================
# Partitions
# ============================================================================

# The south row stands flush with the south edge, mirrored about x so that
# every partition's ports face the spine. W1 stands flush with the north
# edge and W0 one channel below it, both unmirrored with their ports facing
# south. A partition's left edge lies on a multiple of 0.432 um, where its
# M5 pins meet the top's tracks (0.048 um) and the sites (0.054 um) agree.
set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "seaway_part"} {
        dict set parts [$inst getName] $inst
    }
}
if {[lsort [dict keys $parts]] ne {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5}} {
    error "floorplan: expected the partitions u_part0 to u_part5, found [dict keys $parts]"
}

set column_x [expr {ceil(($arm_width - $channel - $side_x) / 0.432 - 1e-6) * 0.432}]
set w1_y     [expr {$height - $side_y}]
set w0_y     [expr {$w1_y - $channel - $side_y}]

# The row's pitch is rounded once, so that its three channels come out equal.
# Rounding each place apart made one channel wider than the rest.
set row_pitch [expr {floor(($side_x + $channel) / 0.432 + 1e-6) * 0.432}]
set placements {}
for {set k 0} {$k < 4} {incr k} {
    set x [expr {$k * $row_pitch}]
    lappend placements u_part$k $x 0 MX
}
lappend placements u_part4 $column_x $w0_y R0
lappend placements u_part5 $column_x $w1_y R0

foreach {name x y orient} $placements {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [dict get $parts $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "partition: %s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name $orient \
              [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set spine_bottom $side_y
set strip_width  $column_x
puts [format "outline: spine %.2f um tall, west strip %.2f um wide, channel to the notch %.2f um" \
          [expr {$arm_height - $spine_bottom}] $strip_width [expr {$arm_width - $column_x - $side_x}]]

# ============================================================================
# Scan flops, taps, grid and pins
# ============================================================================

source flow/common/scan_swap.tcl

# Rows stop 2 um short of every partition, and row pieces under 14 um are
# dropped because a piece that narrow gets no tap. The channels between
# partitions carry wires only.
set part_halo 2.0
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $part_halo \
    -halo_width_y $part_halo \
    -row_min_width 14

source flow/seaway/pdn.tcl
source flow/seaway/bumps.tcl

# The pins come after the grid, so that those on the notch can keep clear of
# its straps.
source flow/seaway/pins.tcl
stage_hook end

# ============================================================================
# Checkpoint
# ============================================================================

report_design_area > $build/reports/floorplan_area.txt
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
