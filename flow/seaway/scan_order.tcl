# ----------------------------------------------------------------------------
# scan_order.tcl  Top chains reordered along the clock tree's leaves
# ----------------------------------------------------------------------------

# Chains stitched by place alone hop between leaves of the clock tree at
# most steps, and each such hop in shift needs hold buffers against the
# derated skew of the two branches. Once the tree is built, each clock's
# stretch of a chain visits its flops leaf by leaf, leaves in the order in
# which the placed chain met them. The first and last flop of every stretch
# stay, so the lockup latches, the chain ends and the rule against ending
# on a first stage hold as stitched.

set order_report $::env(BUILD_DIR)/reports/scan_chains.txt
set placed_report $::env(BUILD_DIR)/reports/scan_chains_place.txt

proc read_chains {file_name} {
    set chains {}
    set channel [open $file_name]
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) length (\d+) (.*)$} $line -> index length ports]} {
            lappend chains [list $index $ports {}]
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && ![string match scan_lockup_* $name]} {
            set last [lindex $chains end]
            lset chains end 2 [concat [lindex $last 2] [list $name]]
        }
    }
    close $channel
    return $chains
}

proc find_flop {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan_order: no flop $name"
    }
    return $inst
}

# The clock port behind a flop's clock pin, through the tree and its gates,
# and the number of inverters on the way
proc scan_clock_root {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[regexp {^(CK)?INV} [[$driver getMaster] getName]]} {
            incr inversions
        }
        set iterm "NULL"
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} {
                break
            }
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Clock port and edge: a scan flop's own, turned by each inverter
proc stretch_key {inst} {
    lassign [scan_clock_root [$inst findITerm CLK]] clock inversions
    set falling [expr {([string match SDFL* [[$inst getMaster] getName]] + $inversions) % 2}]
    list $clock $falling
}

# SI of a scan flop, or B1 of the AO22 in front of the D pin of a flop with
# an asynchronous clear. Repair may have buffered the mux's output.
proc scan_input {inst} {
    set pin [$inst findITerm SI]
    if {$pin ne "NULL"} {
        return $pin
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match AO22* $master]} {
            return [$driver findITerm B1]
        }
        if {![regexp {^(BUF|HB)} $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    error "scan_order: no scan input found for [$inst getName]"
}

# Leaves in the order of first appearance, flops of a leaf in their order
proc leaf_order {insts} {
    set leaves {}
    foreach inst $insts {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set order {}
    dict for {leaf members} $leaves {
        set order [concat $order $members]
    }
    return $order
}

set block [ord::get_db_block]
if {![file exists $placed_report]} {
    error "scan_order: no chain report of the placed top, $placed_report"
}
set chains [read_chains $placed_report]

set hops_before 0
set hops_after 0
set report [open $order_report w]
foreach chain $chains {
    lassign $chain index ports names
    set insts [lmap name $names {find_flop $block $name}]

    # Each flop's scan source, the net that reaches its successor's SI
    set source {}
    for {set k 0} {$k < [llength $insts] - 1} {incr k} {
        set next [lindex $insts [expr {$k + 1}]]
        dict set source [lindex $insts $k] [[scan_input $next] getNet]
    }

    # Stretches of one clock and edge
    set stretches {}
    set current {}
    set key ""
    foreach inst $insts {
        set this [stretch_key $inst]
        if {$this ne $key && [llength $current]} {
            lappend stretches $current
            set current {}
        }
        set key $this
        lappend current $inst
    }
    lappend stretches $current

    set order {}
    foreach stretch $stretches {
        if {[llength $stretch] < 4} {
            set order [concat $order $stretch]
            continue
        }
        set middle [leaf_order [lrange $stretch 1 end-1]]
        set new [concat [list [lindex $stretch 0]] $middle [list [lindex $stretch end]]]
        for {set k 1} {$k < [llength $new]} {incr k} {
            set inst [lindex $new $k]
            set previous [lindex $new [expr {$k - 1}]]
            set pin [scan_input $inst]
            $pin disconnect
            $pin connect [dict get $source $previous]
        }
        set order [concat $order $new]
    }

    for {set k 1} {$k < [llength $insts]} {incr k} {
        if {[[[lindex $insts $k] findITerm CLK] getNet] ne [[[lindex $insts [expr {$k - 1}]] findITerm CLK] getNet]} {
            incr hops_before
        }
        if {[[[lindex $order $k] findITerm CLK] getNet] ne [[[lindex $order [expr {$k - 1}]] findITerm CLK] getNet]} {
            incr hops_after
        }
    }

    puts $report "chain $index length [llength $order] $ports"
    puts $report "  scan_lockup_$index"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
}
close $report
puts [format "scan_order: %d top chains, hops between leaves %d before and %d after" \
          [llength $chains] $hops_before $hops_after]
