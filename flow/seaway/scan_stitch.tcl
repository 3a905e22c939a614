# ----------------------------------------------------------------------------
# scan_stitch.tcl  Top chains by clock domain, partition chains to ports
# ----------------------------------------------------------------------------

set scan_masters  {SDFHx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R}
set cleared_pattern {^DFFASRHQNx1_ASAP7_75t_}
set lockup_name   "DLLx1_ASAP7_75t_R"
set buffer_name   "BUFx2_ASAP7_75t_R"
set band_height   5.4

set part_chains   4

# A chain must not end on a synchronizer's first stage, whose output is
# unsettled for a cycle.
set first_stage_patterns {*.meta\\[* *.meta$* *.stage\\[0\\]*}

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set db     [ord::get_db]
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
set lockup_report [open $::env(BUILD_DIR)/reports/scan_lockups.txt w]

set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "seaway_part"} {
        lappend parts $inst
    }
}
set parts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $parts]

# The first 24 scan ports belong to the partitions' chains, four each.
set first_top_chain [expr {[llength $parts] * $part_chains}]
set chain_count [expr {[llength [get_ports {scan_in[*]}]] - $first_top_chain}]

# ============================================================================
# Clock domains
# ============================================================================

# A flop's clock is found by walking back from its clock pin through clock
# gates (CLK) and buffers or inverters (A) to a port. The port comes back
# with the number of inverters passed.
proc clock_port {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 16} {incr depth} {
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
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^(CK)?INV} [[$inst getMaster] getName]]} {
            incr inversions
        }
        set iterm ""
        foreach pin {CLK A} {
            set term [$inst findITerm $pin]
            if {$term ne "NULL"} {
                set iterm $term
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# The clock net ahead of any inverter in front of a clock pin. A flop behind
# one is a falling-edge flop, and the latch that follows it must still open
# while its clock port is low.
proc plain_clock_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(CK)?INV} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# The AO22 that the scan swap put in front of D. Timing-driven placement
# may have resized it or buffered its output.
proc scan_mux {inst} {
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
            return $driver
        }
        if {![regexp {^(BUF|HB)} $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    error "scan_stitch: no scan mux in front of [$inst getName]"
}

# Each chain element's scan input: SI of a scan flop, B1 of a scan mux
set flops {}
set scan_inputs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        dict set scan_inputs $inst [$inst findITerm SI]
    } elseif {[regexp $cleared_pattern $master]} {
        dict set scan_inputs $inst [[scan_mux $inst] findITerm B1]
    } else {
        continue
    }
    lassign [clock_port [$inst findITerm CLK]] clock inversions
    if {$clock eq ""} {
        error "scan_stitch: no clock port found for [$inst getName]"
    }
    set edge [expr {([string match SDFL* $master] + $inversions + 1) % 2}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend domains [list $clock $edge] [list $inst $x $y]
}

# The chains are cut from one order in which each domain's flops stay
# together. The scan ports are timed against the clock with the most flops,
# and the other clocks' paths to it have no hold check outside shift, so that
# clock takes both ends of every chain. The other domains sit in the middle
# of the first chain, nearest the hub, in the order of the mean x of their
# flops. Within a clock the rising-edge flops come first and the
# falling-edge ones (the TAP's instruction, TDO and BIST request registers)
# last, so that no latch is needed between the two edges and no domain is
# entered at a falling-edge flop, where the lockup latch would open on the
# capturing edge itself.
set clock_x {}
dict for {domain members} $domains {
    set clock [lindex $domain 0]
    foreach member $members {
        dict lappend clock_x $clock [lindex $member 1]
    }
}
set clock_order {}
dict for {clock xs} $clock_x {
    lappend clock_order [list $clock [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [llength $xs]]
}
set main_clock [lindex [lsort -integer -index 2 -decreasing $clock_order] 0 0]
set clock_order [lmap entry [lsort -real -index 1 $clock_order] {lindex $entry 0}]

proc domain_flops {domains clock} {
    set flops {}
    foreach edge {1 0} {
        set key [list $clock $edge]
        if {![dict exists $domains $key]} {
            continue
        }
        set members [lsort -real -index 1 [dict get $domains $key]]
        foreach member $members {
            lappend flops [concat $member [list $key]]
        }
        puts [format "scan_stitch: domain %s %s, %d flops" $clock [expr {$edge ? "rise" : "fall"}] [llength $members]]
    }
    return $flops
}

set main_flops [domain_flops $domains $main_clock]
set other_flops {}
foreach clock $clock_order {
    if {$clock ne $main_clock} {
        set other_flops [concat $other_flops [domain_flops $domains $clock]]
    }
}
set chain_size [expr {([llength $main_flops] + [llength $other_flops]) / $chain_count}]
set split [expr {max(1, ($chain_size - [llength $other_flops]) / 2)}]
set flops [concat [lrange $main_flops 0 [expr {$split - 1}]] $other_flops [lrange $main_flops $split end]]
set flop_count [llength $flops]

# ============================================================================
# Order
# ============================================================================

# Flops within one band go east or west in alternate bands.
proc serpentine {flops band_height upward} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int(floor($y / $band_height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 [expr {$upward ? "-increasing" : "-decreasing"}] $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

# Within a chain each domain's share climbs its west half and comes back
# down its east half.
proc order_segment {segment band_height} {
    set half [expr {[llength $segment] / 2}]
    concat \
        [serpentine [lrange $segment 0 [expr {$half - 1}]] $band_height 1] \
        [serpentine [lrange $segment $half end] $band_height 0]
}

# Names keep the netlist's escapes, which the patterns leave out.
proc first_stage {inst patterns} {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# A chain, and each clock's stretch of it, must not end on first stages: a
# lockup latch or the scan output there would be a second reader of the
# stage. The last flop that is not one moves to the end.
proc end_off_first_stage {order patterns} {
    set index [expr {[llength $order] - 1}]
    while {$index > 0 && [first_stage [lindex $order $index 0] $patterns]} {
        incr index -1
    }
    if {$index < [llength $order] - 1} {
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    return $order
}

# Each stretch starts on a scan flop, so that a lockup latch never feeds a
# scan mux. The mux would carry the bit crossing clocks to a D pin, where
# the shift constraints take the handshake paths out of the hold check.
proc start_on_scan_flop {order scan_masters} {
    set index 0
    while {$index < [llength $order] - 1 &&
           [[[lindex $order $index 0] getMaster] getName] ni $scan_masters} {
        incr index
    }
    if {$index > 0} {
        set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]
    }
    return $order
}

proc stretch {segment band_height patterns scan_masters} {
    start_on_scan_flop [end_off_first_stage [order_segment $segment $band_height] $patterns] $scan_masters
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set order {}
    set segment {}
    set key ""
    foreach flop [lrange $flops $first $last] {
        if {[lindex $flop 3] ne $key && $segment ne ""} {
            set order [concat $order [stretch $segment $band_height $first_stage_patterns $scan_masters]]
            set segment {}
        }
        set key [lindex $flop 3]
        lappend segment $flop
    }
    set order [concat $order [stretch $segment $band_height $first_stage_patterns $scan_masters]]
    lappend chains $order
}

# ============================================================================
# Stitching
# ============================================================================

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "scan_stitch: net $name exists"
    }
    return $net
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {[$port getNet] eq "NULL"} {
        $port connect [new_net $block "${name}_net"]
    }
    return [$port getNet]
}

proc output_net {block flop} {
    set term [$flop findITerm QN]
    if {[$term getNet] eq "NULL"} {
        $term connect [new_net $block "[$flop getName]_scan"]
    }
    return [$term getNet]
}

# The RTL drives the scan outputs with constants. A tie cell left with no
# load goes, and so does its net.
proc drop_constant {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach term [$driver getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $driver
        }
    }
    odb::dbNet_destroy $net
}

proc place_beside {inst anchor} {
    set box [$anchor getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

# A scan output gets a buffer of its own, on a net of its own, placed at
# the flop or partition pin that drives it.
proc drive_scan_out {block buffer_master port_name source_net name anchor} {
    set port [$block findBTerm $port_name]
    set old_net [$port getNet]
    $port disconnect
    drop_constant $old_net
    set out_net [new_net $block "${name}_net"]
    $port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $out_net
    place_beside $buffer $anchor
}

set lockup_master [$db findMaster $lockup_name]
set buffer_master [$db findMaster $buffer_name]
set domain_lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port_index [expr {$first_top_chain + $chain}]
    set members [lindex $chains $chain]
    set head [lindex $members 0 0]
    set tail [lindex $members end 0]

    puts $report "chain $port_index length [llength $members] scan_in\[$port_index\] scan_out\[$port_index\]"
    puts $report "  scan_lockup_$port_index"

    # Scan input through the lockup latch
    set scan_in_net [port_net $block "scan_in\[$port_index\]"]
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$port_index"]
    [$lockup findITerm D] connect $scan_in_net
    [$lockup findITerm CLK] connect [plain_clock_net $head]
    set lockup_net [new_net $block "scan_lockup_${port_index}_q"]
    [$lockup findITerm Q] connect $lockup_net
    [dict get $scan_inputs $head] connect $lockup_net
    place_beside $lockup $head
    puts $report "  [$head getName]"

    # Flop to flop. Where the clock changes, a lockup latch clocked by the
    # clock being left holds the bit for half a cycle.
    set previous [lindex $members 0]
    foreach flop [lrange $members 1 end] {
        set from [lindex $previous 0]
        set to   [lindex $flop 0]
        set source [output_net $block $from]
        if {[lindex $flop 3 0] ne [lindex $previous 3 0]} {
            set name "scan_lockup_${port_index}_[incr domain_lockups]"
            set latch [odb::dbInst_create $block $lockup_master $name]
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [plain_clock_net $from]
            set source [new_net $block "${name}_q"]
            [$latch findITerm Q] connect $source
            place_beside $latch $to
            puts $lockup_report "$name chain $port_index [lindex $previous 3 0] after [$from getName] before [$to getName]"
        }
        [dict get $scan_inputs $to] connect $source
        puts $report "  [$to getName]"
        set previous $flop
    }

    drive_scan_out $block $buffer_master "scan_out\[$port_index\]" \
        [output_net $block $tail] "scan_out_buffer_$port_index" $tail
}

# ============================================================================
# Partition chains
# ============================================================================

# Partition p takes scan_in[4p] to scan_in[4p+3] in the netlist already, and
# its scan outputs reach the matching top ports here.
set part_report [open $::env(BUILD_DIR)/reports/scan_partition_chains.txt w]
set part_index 0
foreach part $parts {
    for {set k 0} {$k < $part_chains} {incr k} {
        set port_index [expr {$part_index * $part_chains + $k}]
        set pin [$part findITerm "scan_out\[$k\]"]
        set source [$pin getNet]
        if {$source eq "NULL"} {
            set source [new_net $block "[$part getName]_scan_out_$k"]
            $pin connect $source
        }
        drive_scan_out $block $buffer_master "scan_out\[$port_index\]" \
            $source "scan_out_buffer_$port_index" $pin
        puts $part_report "chain $port_index [$part getName] scan_in\[$port_index\] scan_out\[$port_index\]"
    }
    incr part_index
}
close $part_report
close $lockup_report
close $report

# The clock tree stage reorders the chains from this order.
file copy -force $::env(BUILD_DIR)/reports/scan_chains.txt $::env(BUILD_DIR)/reports/scan_chains_place.txt

set lengths [lmap members $chains {llength $members}]
puts "scan_stitch: $chain_count top chains of [join $lengths {, }] flops, $domain_lockups lockup latches between clocks"
