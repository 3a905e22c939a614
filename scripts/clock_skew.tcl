# ----------------------------------------------------------------------------
# clock_skew.tcl  Clock arrival spread over a level's flip-flops
# ----------------------------------------------------------------------------

# Skew here is the spread of the clock's arrival at the flip-flops, each taken
# midway between its early and late arrival so that the derates cancel. The
# memories are left out, since their clock is made early on purpose, and so
# are clock gates.

set limit_ps [expr {double($::env(SKEW_LIMIT_PS))}]
set clock_name [expr {[info exists ::env(SKEW_CLOCK)] ? $::env(SKEW_CLOCK) : "clk"}]

source flow/common/read_kit.tcl
read_db $::env(SKEW_DB)
read_sdc $::env(SKEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SKEW_SPEF)]} {
    read_spef $::env(SKEW_SPEF)
} else {
    estimate_parasitics -placement
}

set block_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend block_masters [$master getName]
        }
    }
}

set arrivals {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $block_masters} {
        continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
    }
}

if {![llength $arrivals]} {
    puts "FAIL skew           no flip-flop of $clock_name has an arrival"
    puts "0 passed, 1 failed"
    exit 1
}

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest first_pin
lassign [lindex $arrivals end] latest last_pin
set skew [expr {$latest - $earliest}]
set verdict [expr {$skew <= $limit_ps ? "PASS" : "FAIL"}]

puts [format "%s skew           %.1f ps over %d flip-flops against %.0f ps (%s %.1f, %s %.1f)" \
          $verdict $skew [llength $arrivals] $limit_ps $first_pin $earliest $last_pin $latest]
if {$verdict eq "PASS"} {
    puts "1 passed, 0 failed"
} else {
    puts "0 passed, 1 failed"
    exit 1
}
