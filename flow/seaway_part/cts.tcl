# ----------------------------------------------------------------------------
# cts.tcl  Partition clock tree with the early memory tap
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)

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
read_db $build/2_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/dont_use.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
stage_hook constraints

# The platform prices clock wires at 51 ohm/um, but the tree's upper levels
# run on M5 at 19, so its own values are taken.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Memory clock pins
# ============================================================================

# The tree builder would put the nine memories on a tree of their own and
# balance it against the registers. Their clock pins are taken off the net
# here and joined to the register tree afterwards, at a point that is early
# by the memories' hold time.
set memory_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        lappend memory_pins [list $pin $net]
        $pin disconnect
    }
}
puts [format "cts: %d memory clock pins set aside" [llength $memory_pins]]

# ============================================================================
# Register tree
# ============================================================================

# Skew is bounded at 40 ps, so that routing and the derates keep it under
# the specification's 60 ps.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_R \
    -buf_list $clock_buffers \
    -max_skew 40

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrival query
# ----------------------------------------------------------------------------

# Midway between the early and late rising arrival at the slow corner, so
# the derates cancel
proc clock_arrival {pin_name} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin_name}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Arrivals at every register, memories left out, sorted
proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set arrival [clock_arrival [get_full_name $pin]]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    return [lsort -real $arrivals]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set arrivals [register_arrivals]
set register_mean [mean $arrivals]
puts [format "cts: registers %d, arrival %.1f to %.1f ps, mean %.1f ps" \
          [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $register_mean]

# ============================================================================
# Early memory tap
# ============================================================================

# The memories need a flat 50 ps of hold at every corner. Clocking them
# 50 ps before the registers around them covers it without hold buffers,
# and gives the read path the same 50 ps.
set memory_lead 50.0
set target [expr {$register_mean - $memory_lead}]

# Every clock net that a tree buffer drives, with the arrival at that
# driver's output and the places of all its pins
set tree_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set places {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend places [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }
    lappend tree_nets [list $net [clock_arrival [$inst getName]/Y] $places]
}
puts [format "cts: %d tree nets to tap" [llength $tree_nets]]

# Near a memory the tree has only its last levels, which arrive too late,
# so each memory is fed by two buffers of its own from an earlier net. The
# first (BUFx4, 0.5 fF) stands at the tap beside a pin of that net, so that
# the long wire loads no net of the register tree. The second (BUFx12)
# stands at the memory and drives its 25 fF pin with a sharp edge, where a
# BUFx4 alone took 95 ps at the slow corner. The first buffer is moved from
# tap to tap, each chosen by the delay that the last one showed, until the
# memory leads the registers by the target.
set tap_buffer    BUFx4_ASAP7_75t_R
set memory_buffer BUFx12_ASAP7_75t_R
set tap_sizes     {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set memory_sizes  {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set tolerance     5.0
set wire_delay    0.3
set tap_buffers   {}
foreach entry $memory_pins {
    lassign $entry pin clock_net
    set inst [$pin getInst]
    set name [$inst getName]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set pin_y [expr {$pin_y / double($dbu)}]

    # Beside the pin, clear of the memory and its halo
    set box [$inst getBBox]
    if {$pin_x - [$box xMin] / double($dbu) < 1.0} {
        set memory_x [expr {$pin_x - 3.0}]
    } else {
        set memory_x [expr {$pin_x + 3.0}]
    }

    # The pin of each net nearest the memory
    set candidates {}
    foreach tree_net $tree_nets {
        lassign $tree_net net arrival places
        set distance 1e9
        foreach {x y} $places {
            set length [expr {abs($x - $memory_x) + abs($y - $pin_y)}]
            if {$length < $distance} {
                set distance $length
                set tap_x $x
                set tap_y $y
            }
        }
        lappend candidates [list $net $arrival $distance $tap_x $tap_y]
    }

    set chain_delay 90.0
    set best ""
    set tried {}
    for {set round 0} {$round < 16} {incr round} {
        set ranked {}
        foreach candidate $candidates {
            lassign $candidate net arrival distance
            if {[lsearch -exact $tried $net] < 0} {
                set estimate [expr {$arrival + $chain_delay + $wire_delay * $distance}]
                lappend ranked [list [expr {abs($estimate - $target)}] {*}$candidate]
            }
        }
        lassign [lindex [lsort -real -index 0 $ranked] 0] cost net arrival distance tap_x tap_y
        lappend tried $net

        if {$round == 0} {
            $pin connect $net
            set second [insert_buffer -buffer_cell $memory_buffer -load_pins [get_pins $name/clk] \
                            -location [list $memory_x $pin_y] -buffer_name memory_clock -net_name memory_clock]
            set second_name [get_full_name $second]
            set first [insert_buffer -buffer_cell $tap_buffer -load_pins [get_pins $second_name/A] \
                           -location [list $tap_x $tap_y] -buffer_name memory_tap -net_name memory_tap]
            set first_name [get_full_name $first]
            set first_inst [$block findInst $first_name]
            set first_input [$first_inst findITerm A]
            lappend tap_buffers $first_name $second_name
        } else {
            $first_input disconnect
            $first_input connect $net
            $first_inst setLocation [expr {round($tap_x * $dbu)}] [expr {round($tap_y * $dbu)}]
        }
        estimate_parasitics -placement
        set memory_arrival [clock_arrival $name/clk]
        set lead  [expr {$register_mean - $memory_arrival}]
        set error [expr {abs($lead - $memory_lead)}]
        set chain_delay [expr {$memory_arrival - $arrival - $wire_delay * $distance}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net $lead $distance $tap_x $tap_y]
        }
        if {$error <= $tolerance} {
            break
        }
    }
    lassign $best error net lead distance tap_x tap_y
    $first_input disconnect
    $first_input connect $net
    $first_inst setLocation [expr {round($tap_x * $dbu)}] [expr {round($tap_y * $dbu)}]
    estimate_parasitics -placement

    # Tap nets arrive in steps of a tree level, so the lead is trimmed by the
    # sizes of the two buffers, the tap buffer first.
    foreach {buffer sizes} [list $first_name $tap_sizes $second_name $memory_sizes] {
        set best_cell [get_property [get_cells $buffer] ref_name]
        set best_error [expr {abs($register_mean - [clock_arrival $name/clk] - $memory_lead)}]
        foreach cell $sizes {
            replace_cell $buffer $cell
            set error [expr {abs($register_mean - [clock_arrival $name/clk] - $memory_lead)}]
            if {$error < $best_error} {
                set best_error $error
                set best_cell $cell
            }
        }
        replace_cell $buffer $best_cell
    }
    set lead [expr {$register_mean - [clock_arrival $name/clk]}]
    puts [format "cts: %-36s tapped from %-20s %5.1f um away, %5.1f ps ahead of the registers" \
              $name [$net getName] $distance $lead]
}
estimate_parasitics -placement

# Repair must not size or remove the tap buffers.
set_dont_touch [get_cells $tap_buffers]

# ============================================================================
# Output port registers
# ============================================================================

source flow/common/port_clock.tcl
clock_port_registers $block [expr {$register_mean - 10.0}] 5.0 20.0

# ============================================================================
# Repair against the tree
# ============================================================================

# Port budgets count from the mean clock arrival, which the tree has now
# set, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect
stage_hook end

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set reports $build/reports
report_worst_slack -max -digits 1 > $reports/cts_wns.txt
report_tns -digits 1 >> $reports/cts_wns.txt
report_worst_slack -min -digits 1 >> $reports/cts_wns.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/cts_hold.txt
report_design_area > $reports/cts_area.txt

# ----------------------------------------------------------------------------
# Register spread, memory lead and hold buffers
# ----------------------------------------------------------------------------

set arrivals [register_arrivals]
set register_mean [mean $arrivals]
set clock_report [open $reports/cts_clock.txt w]
puts $clock_report [format "registers          %6d" [llength $arrivals]]
puts $clock_report [format "arrival mean       %6.1f ps" $register_mean]
puts $clock_report [format "arrival spread     %6.1f ps  (%.1f to %.1f)" \
                        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [lindex $arrivals 0] [lindex $arrivals end]]
foreach entry $memory_pins {
    set name [[[lindex $entry 0] getInst] getName]
    puts $clock_report [format "lead %-32s %6.1f ps" $name [expr {$register_mean - [clock_arrival $name/clk]}]]
}

set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
puts $clock_report [format "hold buffers       %6.1f um2  %.2f%% of %.0f um2" \
                        $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $clock_report

# ============================================================================
# Checkpoint
# ============================================================================

write_db $build/3_cts.odb
write_def $build/3_cts.def
