# ----------------------------------------------------------------------------
# clock_skew.tcl  Clock arrival spread over a level's or the hierarchy's flops
# ----------------------------------------------------------------------------

# Skew here is the spread of the clock's arrival over every flip-flop, each
# taken midway between its early and late arrival so that the derates cancel.
# The memories are left out, since their clock is made early on purpose, and
# so are the latches of clock gates and chains.

proc fail {message} {
    puts "FAIL inputs          $message"
    puts "0 passed, 1 failed"
    exit 1
}

# ============================================================================
# Design
# ============================================================================

foreach variable {SKEW_LIMIT_PS SKEW_SDC TECH_LEF CELL_LEFS LIBS} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}

set limit_ps [expr {double($::env(SKEW_LIMIT_PS))}]
set clocks [expr {[info exists ::env(SKEW_CLOCKS)] ? $::env(SKEW_CLOCKS) : "clk"}]

foreach variable {SKEW_DB SKEW_DEF SKEW_NETLISTS} {
    if {[info exists ::env($variable)]} {
        foreach path $::env($variable) {
            if {![file readable $path]} {
                fail "no file $path ($variable)"
            }
        }
    }
}

source flow/common/read_kit.tcl

if {[info exists ::env(SKEW_DB)]} {
    # One level from its saved database
    read_db $::env(SKEW_DB)
} elseif {[info exists ::env(SKEW_DEF)]} {
    read_def $::env(SKEW_DEF)
} elseif {[info exists ::env(SKEW_NETLISTS)]} {
    # The hierarchy flat, from each level's netlist
    foreach netlist $::env(SKEW_NETLISTS) {
        read_verilog $netlist
    }
    link_design -hier $::env(SKEW_TOP)
    if {![info exists ::env(SKEW_SPEFS)]} {
        fail "a netlist has no placement, so SKEW_SPEFS must give its parasitics"
    }
} else {
    fail "give SKEW_DB, SKEW_DEF or SKEW_NETLISTS"
}

read_sdc $::env(SKEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# SKEW_SPEFS holds pairs of an instance path (or "-" for the top) and a SPEF.
if {[info exists ::env(SKEW_SPEFS)]} {
    foreach {path spef} $::env(SKEW_SPEFS) {
        if {![file readable $spef]} {
            fail "no SPEF $spef"
        }
        if {$path eq "-"} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
    }
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ============================================================================
# Arrivals
# ============================================================================

# A partition seen as a block has its own tree behind its clock pin, so at
# the top only the top's flops count, and the hierarchy needs the flat run.
set block_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend block_masters [$master getName]
        }
    }
}

# Midway between the early and late arrival of the rising edge, which
# reaches a pin behind an inverted clock as a fall
proc clock_arrival {clock_name pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set number {(-?[0-9][0-9.]*)}
    if {[regexp "\\($clock_name \\^\\) r $number:$number" $text -> early late]
            || [regexp "\\($clock_name \\^\\) r \\S+ f $number:$number" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

set passed 0
set failed 0

foreach clock_name $clocks {
    if {![llength [get_clocks -quiet $clock_name]]} {
        puts "FAIL skew $clock_name    no such clock"
        incr failed
        continue
    }
    set arrivals {}
    set missing {}
    set block_arrivals {}
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
        set arrival [clock_arrival $clock_name $pin]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $block_masters} {
            if {$arrival ne ""} {
                lappend block_arrivals $arrival
            }
        } elseif {$arrival ne ""} {
            lappend arrivals [list $arrival [get_full_name $pin]]
        } else {
            lappend missing [get_full_name $pin]
        }
    }

    if {[llength $missing]} {
        puts [format "FAIL skew %-8s %d flip-flops without a rising arrival, first %s" \
                  $clock_name [llength $missing] [lindex $missing 0]]
        incr failed
        continue
    }
    if {[llength $arrivals] < 2} {
        puts [format "FAIL skew %-8s %d flip-flops with an arrival" $clock_name [llength $arrivals]]
        incr failed
        continue
    }

    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest first_pin
    lassign [lindex $arrivals end] latest last_pin
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$skew <= $limit_ps ? "PASS" : "FAIL"}]
    puts [format "%s skew %-8s %.1f ps over %d flip-flops against %.0f ps, parasitics %s (earliest %.1f ps at %s, latest %.1f ps at %s)" \
              $verdict $clock_name $skew [llength $arrivals] $limit_ps $parasitics \
              $earliest $first_pin $latest $last_pin]
    if {[llength $block_arrivals]} {
        set block_arrivals [lsort -real $block_arrivals]
        puts [format "note: %d macro clock pins left out, arriving at %.1f to %.1f ps" \
                  [llength $block_arrivals] [lindex $block_arrivals 0] [lindex $block_arrivals end]]
    }
    if {$verdict eq "PASS"} {
        incr passed
    } else {
        incr failed
    }
}

puts "$passed passed, $failed failed"
if {$failed || !$passed} {
    exit 1
}
