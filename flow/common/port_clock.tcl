# ----------------------------------------------------------------------------
# port_clock.tcl  Output port registers moved to the mean arrival
# ----------------------------------------------------------------------------

# Output budgets count from the mean clock arrival at the registers, so a
# register that launches to an output port and sits on a late leaf of the
# tree loses its lateness from the port's budget. Each such register is
# moved to the tree net nearby whose arrival brings it closest to a target
# a little ahead of the mean, since routing moves single leaves by up to
# 20 ps against the tree as estimated.

proc port_clock_arrival {pin_name} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin_name}
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Clock pins of the registers that drive an output port through buffers and
# inverters alone
proc output_port_registers {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        for {set depth 0} {$depth < 8} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                break
            }
            set inst [$driver getInst]
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL"} {
                lappend found [$inst getName]/CLK
                break
            }
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    return [lsort -unique $found]
}

# The first driver behind a net that is not a buffer: the clock gate or the
# port that the net's registers hang from
proc clock_gate_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Nets of the register tree: those driven by the tree builder's buffers,
# with their load count and whether they drive registers only
proc register_tree_nets {block dbu} {
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set arrival [port_clock_arrival [$inst getName]/Y]
        if {$arrival eq ""} {
            continue
        }
        set places {}
        set loads 0
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lassign [$iterm getAvgXY] found x y
                lappend places [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
            }
            if {![$iterm isOutputSignal]} {
                incr loads
                if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set leaf 0
                }
            }
        }
        lappend nets [list $net $arrival $places [clock_gate_root $net] $loads $leaf]
    }
    return $nets
}

# Move every output port register later than the target by more than the
# tolerance onto a tree net within reach, and put it back where that made
# it no better. With limit_loads, a leaf net takes registers only up to the
# largest load count of the leaves behind its clock gate, and a branch net
# no more than it has loads, because a branch net given many registers
# breaks the clock slew limit and makes the leaves below it late.
proc clock_port_registers {block target tolerance reach {limit_loads 0}} {
    set dbu [$block getDefUnits]
    set late {}
    foreach pin [output_port_registers $block] {
        set arrival [port_clock_arrival $pin]
        if {$arrival ne "" && $arrival > $target + $tolerance} {
            lappend late [list $pin $arrival]
        }
    }
    set tree_nets [register_tree_nets $block $dbu]
    set limits [dict create]
    set loads [dict create]
    foreach entry_net $tree_nets {
        lassign $entry_net net net_arrival places root load_count is_leaf
        dict set loads $net $load_count
        if {$is_leaf && (![dict exists $limits $root] || $load_count > [dict get $limits $root])} {
            dict set limits $root $load_count
        }
    }

    set moved {}
    foreach entry $late {
        lassign $entry pin arrival
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set old_net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]

        # The leaf's own delay, from its driver to this pin, carries over.
        set leaf 0.0
        foreach entry_net $tree_nets {
            if {[lindex $entry_net 0] eq $old_net} {
                set leaf [expr {$arrival - [lindex $entry_net 1]}]
            }
        }

        # Only a net behind the same clock gate keeps the register's enable.
        set root [clock_gate_root $old_net]
        set best ""
        foreach entry_net $tree_nets {
            lassign $entry_net net net_arrival places net_root load_count is_leaf
            if {$net eq $old_net || $root eq "" || $net_root ne $root} {
                continue
            }
            if {$limit_loads} {
                if {$is_leaf} {
                    set limit [expr {[dict exists $limits $root] ? [dict get $limits $root] : $load_count}]
                } else {
                    set limit [expr {2 * $load_count}]
                }
                if {[dict get $loads $net] >= $limit} {
                    continue
                }
            }
            set distance 1e9
            foreach {px py} $places {
                set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
            }
            if {$distance > $reach} {
                continue
            }
            set estimate [expr {$net_arrival + $leaf}]
            set error [expr {abs($estimate - $target)}]
            if {$estimate < $arrival && ($best eq "" || $error < [lindex $best 0])} {
                set best [list $error $net]
            }
        }
        if {$best ne ""} {
            set net [lindex $best 1]
            $iterm disconnect
            $iterm connect $net
            dict incr loads $net
            lappend moved [list $iterm $old_net $pin $arrival]
        }
    }
    estimate_parasitics -placement

    set kept 0
    foreach entry $moved {
        lassign $entry iterm old_net pin before
        set after [port_clock_arrival $pin]
        if {$after eq "" || abs($after - $target) >= abs($before - $target) || $after < $target - 2 * $tolerance} {
            $iterm disconnect
            $iterm connect $old_net
        } else {
            incr kept
        }
    }
    estimate_parasitics -placement
    puts [format "port clock: %d output port registers later than %.1f ps, %d moved to earlier tree nets" \
              [llength $late] [expr {$target + $tolerance}] $kept]
}
