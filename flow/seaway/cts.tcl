# ----------------------------------------------------------------------------
# cts.tcl  Top clock trees, partition trunk and balance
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
read_db $build/2_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/dont_use.tcl

# Hold repair may take the delay cells, which give a port input its hold
# delay in a fraction of the area of a string of buffers.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
set_routing_layers -signal M2-M7 -clock M4-M7
stage_hook constraints

# Clock wires are estimated as extraction will find them (constraints hook).

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc database_units {value} {
    expr {round($value * $::dbu)}
}

# ============================================================================
# Partition insertion delay
# ============================================================================

# A partition's registers see the clock at its pin plus the mean insertion
# of its own tree, which the views give for each corner beside the timing
# view.
proc view_insertion {library} {
    set channel [open [file rootname $library].clock]
    set text [read $channel]
    close $channel
    if {![regexp {mean_ps\s+(-?[0-9.]+)} $text -> mean] || $mean <= 0} {
        error "cts: no mean insertion beside $library"
    }
    return $mean
}

set insertion [dict create \
    slow [view_insertion $::env(PART_LIB)] \
    fast [view_insertion $::env(PART_FAST_LIB)]]
puts [format "cts: partition insertion %.1f ps slow, %.1f ps fast" \
          [dict get $insertion slow] [dict get $insertion fast]]

# ============================================================================
# Register trees
# ============================================================================

# The partitions' clock pins are taken off the core clock while the tree
# builder works on the top's own registers. They are fed afterwards from a
# trunk of their own along the spine.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "seaway_part"} {
        dict set partitions [$inst getName] $inst
    }
}
set partitions [dict create {*}[lsort -stride 2 -index 0 [dict get $partitions]]]

set clock_port_net [[$block findBTerm clk] getNet]
dict for {name inst} $partitions {
    [$inst findITerm clk] disconnect
}

# Skew is bounded at 40 ps, so that the balance against the partitions and
# routing keep the hierarchy under the specification's 120 ps.
set tree_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_R \
    -buf_list $tree_buffers \
    -max_skew 40

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree's entry: every load of the port's net
set entry_pins {}
foreach iterm [$clock_port_net getITerms] {
    lappend entry_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set entry_inst [[lindex [$clock_port_net getITerms] 0] getInst]
puts [format "cts: register tree entered at %s" [join $entry_pins ", "]]

# ----------------------------------------------------------------------------
# Arrival queries
# ----------------------------------------------------------------------------

# Midway between the early and late rising arrival, so the derates cancel
proc clock_arrival {pin_name corner {clock clk}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin_name}
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Core clock pins of the top's flip-flops, clock gates and latches left out
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell ne "seaway_part"} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

proc register_arrivals {pins corner} {
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    return [lsort -real $arrivals]
}

set register_pins [register_clock_pins]
set arrivals [register_arrivals $register_pins slow]
set register_mean [mean $arrivals]
puts [format "cts: %d registers, arrival %.1f to %.1f ps, mean %.1f ps" \
          [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $register_mean]

# Every 40th register follows later shifts of the whole tree, so that the
# balance below need not time them all each round.
set sample_pins {}
for {set index 0} {$index < [llength $register_pins]} {incr index 40} {
    lappend sample_pins [lindex $register_pins $index]
}
set sample_offset [expr {$register_mean - [mean [register_arrivals $sample_pins slow]]}]

proc register_estimate {} {
    expr {[mean [register_arrivals $::sample_pins slow]] + $::sample_offset}
}

# ============================================================================
# Partition trunk
# ============================================================================

# The trunk leaves the clock port at the hub and runs east along the middle
# of the spine, with a trunk buffer every 100 um, because longer steps cost
# more on the wire than the buffers save. Each partition's pin, at the
# middle of its port edge, has a driver of its own beside it, fed from the
# stop nearest the pin. The driver for W1 sits in the channel below it.
set trunk_cell   BUFx16f_ASAP7_75t_R
set driver_cell  BUFx12_ASAP7_75t_R
set delay_cell   BUFx2_ASAP7_75t_R
set trunk_step   100.0

set spine_low  [microns [[[dict get $partitions u_part0] getBBox] yMax]]
set spine_high [microns [[[dict get $partitions u_part4] getBBox] yMin]]
set spine_middle [expr {($spine_low + $spine_high) / 2.0}]

proc pin_place {inst} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    list [microns $x] [microns $y]
}

proc new_buffer {name cell x y input_net} {
    set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
    $inst setLocation [database_units $x] [database_units $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

set port_y [microns [[[$block findBTerm clk] getBBox] yMin]]
set trunk_net [new_buffer clock_trunk_root $trunk_cell 2.0 [expr {$port_y - 2.0}] $clock_port_net]

set east_pin 0.0
dict for {name inst} $partitions {
    set east_pin [expr {max($east_pin, [lindex [pin_place $inst] 0])}]
}
set stops {}
for {set stop 0} {$stop * $trunk_step < $east_pin + $trunk_step / 2} {incr stop} {
    set stop_x [expr {min(($stop + 1) * $trunk_step, $east_pin)}]
    set trunk_net [new_buffer clock_trunk_$stop $trunk_cell $stop_x $spine_middle $trunk_net]
    lappend stops [list $stop_x $trunk_net]
}
puts [format "cts: trunk of %d stops along y = %.1f um to x = %.1f um" [llength $stops] $spine_middle $east_pin]

set branch_nets {}
dict for {name inst} $partitions {
    set pin_x [lindex [pin_place $inst] 0]
    set nearest [lindex [lsort -real -index 0 [lmap entry $stops {
        list [expr {abs([lindex $entry 0] - $pin_x)}] [lindex $entry 1]
    }]] 0 1]
    dict set branch_nets $name $nearest
}

# Drivers two microns clear of each pin, on the spine's or channel's side
set drivers {}
dict for {name inst} $partitions {
    lassign [pin_place $inst] pin_x pin_y
    set box [$inst getBBox]
    if {abs($pin_y - [microns [$box yMax]]) < 1.0} {
        set driver_y [expr {$pin_y + 2.0}]
    } else {
        set driver_y [expr {$pin_y - 3.0}]
    }
    set net [new_buffer clock_${name} $driver_cell $pin_x $driver_y [dict get $branch_nets $name]]
    [$inst findITerm clk] connect $net
    dict set drivers $name clock_${name}
}
global_connect
estimate_parasitics -placement

# ============================================================================
# Balance
# ============================================================================

# A partition's registers see the clock at its pin plus its own insertion.
# The latest of the branches, the top's register tree or a partition, sets
# the target, and every other branch is delayed by buffers in front of it
# until it lies within the tolerance, about half a delay buffer, of it. The
# buffers stand beside the branch they delay.
set tolerance 12.0
set most_delays 48

proc partition_arrival {name corner} {
    expr {[clock_arrival $name/clk $corner] + [dict get $::insertion $corner]}
}

# The delay buffers are protected only once the balance is done, because
# each round inserts the next one in front of the last.
proc delay_branch {load_pins x y} {
    set inst [insert_buffer -buffer_cell $::delay_cell -load_pins $load_pins \
                  -location [list $x $y] -buffer_name clock_delay -net_name clock_delay]
    estimate_parasitics -placement
    return [get_full_name $inst]
}

set delays {}
set register_now [register_estimate]
set target $register_now
dict for {name inst} $partitions {
    set target [expr {max($target, [partition_arrival $name slow])}]
}
puts [format "cts: balance target %.1f ps" $target]

for {set round 0} {$round < $most_delays} {incr round} {
    set part_arrivals {}
    dict for {name inst} $partitions {
        lappend part_arrivals [format %.0f [partition_arrival $name slow]]
    }
    puts [format "cts: round %d, registers %.1f ps, partitions %s ps" $round $register_now [join $part_arrivals " "]]
    set moved 0

    if {$target - $register_now > $tolerance} {
        lassign [$entry_inst getLocation] x y
        set delay [delay_branch [get_pins $entry_pins] [microns $x] [microns $y]]
        set entry_inst [$block findInst $delay]
        set entry_pins [list $delay/A]
        lappend delays $delay
        set register_now [register_estimate]
        set moved 1
    }
    dict for {name inst} $partitions {
        if {$target - [partition_arrival $name slow] > $tolerance} {
            set driver [$block findInst [dict get $drivers $name]]
            lassign [$driver getLocation] x y
            lappend delays [delay_branch [get_pins [dict get $drivers $name]/A] [microns $x] [microns $y]]
            set moved 1
        }
    }
    if {!$moved} {
        break
    }
}
puts [format "cts: %d delay buffers after %d rounds" [llength $delays] $round]

# The registers that launch to the tone, observation and register ports go
# to the mean arrival, which the output budgets count from.
source flow/common/port_clock.tcl
set register_mean [mean [register_arrivals $register_pins slow]]
clock_port_registers $block [expr {$register_mean - 10.0}] 5.0 20.0 1

# ============================================================================
# Scan order
# ============================================================================

source flow/seaway/scan_order.tcl

# ----------------------------------------------------------------------------
# APB and TAP clocks
# ----------------------------------------------------------------------------

# In shift all three clocks come from the tester together, and the handshake
# paths from pclk and tck into the core's registers are timed against the
# core clock. Their trees are delayed at the root to the core's latency, so
# that those paths need no hold buffers. The two domains are asynchronous
# to the core in function, where this costs nothing.
foreach clock {pclk tck} {
    set pins [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {get_full_name $pin}]
    set root_net [[$block findBTerm $clock] getNet]
    set root_pins [lmap iterm [$root_net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    set root_inst [[lindex [$root_net getITerms] 0] getInst]
    set added 0
    for {set round 0} {$round < $most_delays} {incr round} {
        set arrivals [lsearch -all -inline -not [lmap pin $pins {clock_arrival $pin slow $clock}] ""]
        if {![llength $arrivals]} {
            with_output_to_variable text {report_arrival -scene slow -digits 3 [lindex $pins 0]}
            error "cts: no rising arrival of $clock at its registers: $text"
        }
        set now [mean $arrivals]
        if {$target - $now <= $tolerance} {
            break
        }
        lassign [$root_inst getLocation] x y
        set delay [delay_branch [get_pins $root_pins] [microns $x] [microns $y]]
        set root_inst [$block findInst $delay]
        set root_pins [list $delay/A]
        lappend delays $delay
        incr added
    }
    puts [format "cts: %s tree %.1f ps after %d delay buffers" $clock $now $added]
}

# The trunk, its drivers and the delay buffers are kept as built.
set trunk_cells [get_cells {clock_trunk_* clock_u_part*}]
set_dont_touch $trunk_cells
if {[llength $delays]} {
    set_dont_touch [get_cells $delays]
}
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Repair against the trees
# ============================================================================

# The layout's own mode times the three clocks apart, as in function. Shift
# times them together, so the handshake paths between the core and the APB
# and TAP domains get their hold repair in shift mode first.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -hold -hold_margin 5

# Port budgets count from the mean clock arrival, which the trees have now
# set, so the constraints are read again in the layout's mode.
unset ::env(SIGNOFF_MODE)
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
stage_hook end

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/cts_wns.txt
report_tns -digits 1 >> $reports/cts_wns.txt
report_worst_slack -min -digits 1 >> $reports/cts_wns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/cts_hold.txt
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_design_area > $reports/cts_area.txt

# ----------------------------------------------------------------------------
# Balance across the hierarchy
# ----------------------------------------------------------------------------

set clock_report [open $reports/cts_clock.txt w]
foreach corner {slow fast} {
    set arrivals [register_arrivals $register_pins $corner]
    set register_mean [mean $arrivals]
    set earliest [lindex $arrivals 0]
    set latest   [lindex $arrivals end]
    puts $clock_report [format "%s corner, partition insertion %.1f ps" $corner [dict get $insertion $corner]]
    puts $clock_report [format "  top registers      %6d" [llength $arrivals]]
    puts $clock_report [format "  arrival mean       %6.1f ps" $register_mean]
    puts $clock_report [format "  arrival spread     %6.1f ps  (%.1f to %.1f)" \
                            [expr {$latest - $earliest}] $earliest $latest]
    dict for {name inst} $partitions {
        set arrival [partition_arrival $name $corner]
        set earliest [expr {min($earliest, $arrival)}]
        set latest   [expr {max($latest, $arrival)}]
        puts $clock_report [format "  %-18s %6.1f ps  (pin %.1f)" $name $arrival [clock_arrival $name/clk $corner]]
    }
    puts $clock_report [format "  hierarchy spread   %6.1f ps" [expr {$latest - $earliest}]]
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
puts $clock_report [format "delay buffers        %6d" [llength $delays]]
puts $clock_report [format "hold buffers       %8.1f um2  %.2f%% of %.0f um2" \
                        $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $clock_report

# ============================================================================
# Checkpoint
# ============================================================================

write_db $build/3_cts.odb
write_def $build/3_cts.def
