# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched in placement order
# ----------------------------------------------------------------------------

# The core is cut into as many vertical strips as there are chains, each
# holding an equal share of the scan flops. A chain climbs the west half of
# its strip and comes back down the east half, so both of its ends lie near
# the south edge and its ports. Rows of flops are taken in alternate
# directions within bands of band_height.
#
# Every chain starts with a lockup latch, transparent while the clock is low,
# which gives the partition half a cycle against the hierarchy's skew in
# shift. SDFHx1 has only QN, so each chain inverts at every flop. A flop with
# an asynchronous clear takes its scan input at the B1 pin of its scan mux.

set scan_masters     {SDFHx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R}
set cleared_pattern  {^DFFASRHQNx1_ASAP7_75t_}
set lockup_name      "DLLx1_ASAP7_75t_R"
set buffer_name      "BUFx2_ASAP7_75t_R"
set band_height      5.4

# A chain must not end on a synchronizer's first stage, whose output is
# unsettled for a cycle. Names keep the escapes of their brackets.
set first_stage_pattern {\.(meta(\$|\\?\[)|stage\\?\[0\\?\])}

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set db     [ord::get_db]
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]

set chain_count [llength [get_ports {scan_in[*]}]]

# ============================================================================
# Order
# ============================================================================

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
    set box [$inst getBBox]
    lappend flops [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set flops [lsort -real -index 1 $flops]
set flop_count [llength $flops]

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

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set order [concat \
        [serpentine [lrange $strip 0 [expr {$half - 1}]] $band_height 1] \
        [serpentine [lrange $strip $half end] $band_height 0]]

    # A first stage at the end is swapped with the flop before it.
    if {[regexp $first_stage_pattern [[lindex $order end 0] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # The lockup latch must feed a scan flop's SI, not a scan mux, because the
    # netlist checks tie off the latch's SI load when they take the chains
    # out. The first scan flop moves to the head.
    set order [lmap flop $order {lindex $flop 0}]
    set head [lsearch -exact [lmap inst $order {expr {[[$inst getMaster] getName] in $scan_masters}}] 1]
    if {$head > 0} {
        set order [concat [lrange $order $head $head] [lreplace $order $head $head]]
    }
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

set lockup_master [$db findMaster $lockup_name]
set buffer_master [$db findMaster $buffer_name]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set head [lindex $members 0]
    set tail [lindex $members end]

    # Scan input through the lockup latch
    set scan_in_net [port_net $block "scan_in\[$chain\]"]
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    [$lockup findITerm D] connect $scan_in_net
    [$lockup findITerm CLK] connect [[$head findITerm CLK] getNet]
    set lockup_net [new_net $block "scan_lockup_${chain}_q"]
    [$lockup findITerm Q] connect $lockup_net
    [dict get $scan_inputs $head] connect $lockup_net
    place_beside $lockup $head

    # Flop to flop
    set previous $head
    foreach flop [lrange $members 1 end] {
        [dict get $scan_inputs $flop] connect [output_net $block $previous]
        set previous $flop
    }

    # Scan output through a buffer, on a net of its own
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    set scan_out_net [new_net $block "scan_out_net_$chain"]
    $port connect $scan_out_net
    drop_constant $old_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect [output_net $block $tail]
    [$buffer findITerm Y] connect $scan_out_net
    place_beside $buffer $tail

    puts $report "chain $chain length [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
    puts $report "  scan_lockup_$chain"
    foreach flop $members {
        puts $report "  [$flop getName]"
    }
}
close $report

set lengths [lmap members $chains {llength $members}]
puts "scan_stitch: $chain_count chains of [join $lengths {, }] flops"
