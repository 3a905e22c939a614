# ----------------------------------------------------------------------------
# flat_timing.tcl  Timing across the hierarchy in one mode and corner
# ----------------------------------------------------------------------------

set mode    $::env(SIGNOFF_MODE)
set corner  $::env(REPORT_CORNER)
set prefix  [file rootname $::env(REPORT_FILE)]

# ============================================================================
# Design
# ============================================================================

source flow/seaway/flat_design.tcl

# ============================================================================
# Slack
# ============================================================================

set summary $::env(REPORT_FILE).new
report_worst_slack -max -digits 1 > $summary
report_tns -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 >> $summary
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 >> $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > ${prefix}_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > ${prefix}_hold_paths.txt

# ============================================================================
# Skew across the hierarchy
# ============================================================================

# Arrival of the core clock at every flip-flop's clock pin, top and
# partitions alike, midway between the early and late times. The memories
# take an early tap of the partition's tree on purpose, so they are listed
# apart and left out of the spread.
proc clock_pin_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

set levels [dict create top {}]
foreach partition $partitions {
    dict set levels $partition {}
}
set memories {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set arrival [clock_pin_arrival $name]
    if {$arrival eq ""} {
        continue
    }
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend memories $arrival
        continue
    }
    set level top
    foreach partition $partitions {
        if {[string match $partition/* $name]} {
            set level $partition
            break
        }
    }
    dict lappend levels $level $arrival
}

proc spread_line {label arrivals} {
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    format "%-10s %8d %9.1f %9.1f %9.1f %9.1f" $label [llength $arrivals] \
        [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}

set skew [open ${prefix}_skew.txt w]
puts $skew [format "%-10s %8s %9s %9s %9s %9s" level flops earliest mean latest spread]
set everything {}
dict for {level arrivals} $levels {
    puts $skew [spread_line $level $arrivals]
    set everything [concat $everything $arrivals]
}
puts $skew [spread_line hierarchy $everything]
if {[llength $memories]} {
    puts $skew [spread_line memories $memories]
}
close $skew

# ============================================================================
# Verdict
# ============================================================================

# Setup and hold must both be met. A slack that cannot be read, as with no
# constrained path, fails too. The summary keeps its name only on a pass, so
# a failed run is redone.
set verdict PASS
set lines {}
foreach {check flag} {setup -max hold -min} {
    with_output_to_variable text {report_worst_slack $flag -digits 3}
    if {![regexp {worst slack(?: max| min)?\s+(-?[0-9]+\.[0-9]+)} $text -> slack]} {
        set verdict FAIL
        lappend lines "flat: FAIL $check $mode $corner, no slack read from '[string trim $text]'"
        continue
    }
    if {$slack < 0} {
        set verdict FAIL
        lappend lines "flat: FAIL $check $mode $corner, worst slack $slack"
    } else {
        lappend lines "flat: PASS $check $mode $corner, worst slack $slack"
    }
}
set channel [open $summary a]
foreach line $lines {
    puts $line
    puts $channel $line
}
puts $channel "flat: $verdict $mode $corner"
close $channel
puts "flat: $verdict $mode $corner"
if {$verdict ne "PASS"} {
    file rename -force $summary $::env(REPORT_FILE).failed
    error "flat timing fails in mode $mode at corner $corner"
}
file rename -force $summary $::env(REPORT_FILE)
stage_hook end
