# ----------------------------------------------------------------------------
# report.tcl  Partition timing at one corner
# ----------------------------------------------------------------------------

set corner $::env(REPORT_CORNER)
set report $::env(REPORT_FILE)

foreach lef [regexp -all -inline {\S+} "$::env(TECH_LEF) $::env(CELL_LEFS)"] {
    read_lef $lef
}
foreach library [regexp -all -inline {\S+} $::env(REPORT_LIBS)] {
    read_liberty $library
}
read_db $::env(REPORT_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
stage_hook constraints

if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
    set parasitics "extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated after placement"
}

# ============================================================================
# Clock arrivals
# ============================================================================

proc clock_arrival {pin_name} {
    with_output_to_variable text {report_arrival -digits 3 $pin_name}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

set register_arrivals {}
set memory_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend memory_pins $name
        continue
    }
    set arrival [clock_arrival $name]
    if {$arrival ne ""} {
        lappend register_arrivals $arrival
    }
}
set register_arrivals [lsort -real $register_arrivals]
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / double([llength $register_arrivals])}]

# ============================================================================
# Summary
# ============================================================================

# Last number that a report prints
proc reported_value {command} {
    with_output_to_variable text {uplevel #0 $command}
    return [lindex [regexp -all -inline {[-0-9.]+} $text] end]
}

set out [open $report w]
puts $out "Corner $corner, parasitics $parasitics"
puts $out ""
puts $out [format "%-28s %10s" "figure" "value"]
puts $out [format "%-28s %10.1f ps" "setup WNS" [reported_value {report_worst_slack -max -digits 1}]]
puts $out [format "%-28s %10.1f ps" "setup TNS" [reported_value {report_tns -max -digits 1}]]
puts $out [format "%-28s %10.1f ps" "hold WNS" [reported_value {report_worst_slack -min -digits 1}]]
puts $out [format "%-28s %10.1f ps" "hold TNS" [reported_value {report_tns -min -digits 1}]]
puts $out [format "%-28s %10d" "registers" [llength $register_arrivals]]
puts $out [format "%-28s %10.1f ps" "register arrival mean" $register_mean]
puts $out [format "%-28s %10.1f ps" "register arrival spread" \
               [expr {[lindex $register_arrivals end] - [lindex $register_arrivals 0]}]]
foreach name [lsort $memory_pins] {
    puts $out [format "%-28s %10.1f ps  %s" "memory lead" [expr {$register_mean - [clock_arrival $name]}] $name]
}
close $out

# ============================================================================
# Paths
# ============================================================================

set memories [get_cells -filter "ref_name =~ fakeram*" *]
set paths [file rootname $report]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $paths.setup
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 1 > $paths.hold
report_checks -path_delay min -to [get_pins -of_objects $memories -filter "direction == input"] \
    -group_path_count 5 -endpoint_path_count 1 -digits 1 > $paths.memory_hold
report_checks -path_delay max -from $memories -group_path_count 5 -endpoint_path_count 1 -digits 1 > $paths.memory_read
report_clock_skew -digits 1 > $paths.skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $paths.electrical
stage_hook end
