# ----------------------------------------------------------------------------
# eco.tcl  Routed ECO of the top from its ECO list
# ----------------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set reports $build/reports

# ============================================================================
# Design
# ============================================================================

source flow/common/read_kit.tcl
read_lef $::env(PART_LEF)
read_liberty $::env(PART_LIB)
read_db $build/4_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
stage_hook constraints

# ============================================================================
# Cell changes
# ============================================================================

set block [ord::get_db_block]
set changes {}
set resized {}
foreach list_file $::env(ECO_LIST) {
set channel [open $list_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line name cell
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $cell]
    if {$inst eq "NULL" || $inst eq ""} {
        error "eco: no instance $name"
    }
    if {$master eq "NULL" || $master eq ""} {
        error "eco: no cell $cell"
    }
    puts "eco: $name from [[$inst getMaster] getName] to $cell"
    $inst swapMaster $master
    lappend resized $inst

    # A resized clock buffer's tree nets are routed again as well.
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend changes $net
        }
    }
}
close $channel
}

# ============================================================================
# Port buffers
# ============================================================================

# The placement's repair can take the buffer out of an input port's net
# (apb_pwdata[7] and [15] on T23), and every port must meet a buffer. Such
# a port gets a new one beside its pin, which legalization then moves.
set port_dbu [$block getDbUnitsPerMicron]
set port_count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set load [[[$iterm getInst] getMaster] getName]
        if {![string match {BUF*} $load] && ![string match {HB*} $load]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    incr port_count
    set buffer_name eco_port_buffer_$port_count
    set net_name eco_port_net_$port_count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
        -location [list [expr {$x / double($port_dbu)}] [expr {$y / double($port_dbu)}]] \
        -buffer_name $buffer_name -net_name $net_name
    # The buffer's name takes a number appended, so it is found as the
    # port net's one load.
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        error "eco: no buffer inserted on [$bterm getName]"
    }
    set inst [[lindex $loads 0] getInst]
    puts "eco: [$inst getName] on port [$bterm getName]"
    lappend resized $inst
    foreach iterm [$inst getITerms] {
        set buffer_net [$iterm getNet]
        if {$buffer_net ne "NULL" && $buffer_net ne "" && [$buffer_net getSigType] eq "SIGNAL"} {
            lappend changes $buffer_net
        }
    }
}
puts "eco: $port_count port buffers put back"
global_connect

# ============================================================================
# Keep-out along the partitions' edges
# ============================================================================

# The partition's grid drops a via stack from each M5 stripe to the M2 rails
# along its south and north edges, and the rail and its cuts stand half their
# width beyond the outline, where the abstract, cut back to the outline, does
# not show them. The top's router placed a V2 next to such a cut at the
# south-west corner of u_part4 (S37, rules V2.S.1 and V2.S.2). A ring of
# obstructions outside each partition, on the layers of that stack below the
# pin layers, keeps the top's wires and cuts clear of it, and every top net
# with a shape in the ring, or within a spacing of it, is routed again.
set keepout_um   0.1
set keepout_near 0.05
set keepout_layers {M2 V2 M3 V3 V4}
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set keep   [expr {round($keepout_um * $dbu)}]
set near   [expr {round(($keepout_um + $keepout_near) * $dbu)}]
set die    [$block getDieArea]
set rings  {}
set ring_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "seaway_part"} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    lappend rings [list $x0 $y0 $x1 $y1]
    foreach strip [list \
            [list [expr {$x0 - $keep}] [expr {$y0 - $keep}] [expr {$x1 + $keep}] $y0] \
            [list [expr {$x0 - $keep}] $y1 [expr {$x1 + $keep}] [expr {$y1 + $keep}]] \
            [list [expr {$x0 - $keep}] $y0 $x0 $y1] \
            [list $x1 $y0 [expr {$x1 + $keep}] $y1]] {
        lassign $strip sx0 sy0 sx1 sy1
        set sx0 [expr {max($sx0, [$die xMin])}]
        set sy0 [expr {max($sy0, [$die yMin])}]
        set sx1 [expr {min($sx1, [$die xMax])}]
        set sy1 [expr {min($sy1, [$die yMax])}]
        if {$sx1 <= $sx0 || $sy1 <= $sy0} {
            continue
        }
        foreach layer_name $keepout_layers {
            odb::dbObstruction_create $block [$tech findLayer $layer_name] $sx0 $sy0 $sx1 $sy1
            incr ring_count
        }
    }
}
if {[llength $rings] != 6} {
    error "eco: expected six partitions for the edge keep-out, found [llength $rings]"
}
puts "eco: $ring_count edge keep-out obstructions on $keepout_layers, $keepout_um um wide"

# A top net lies at an edge when one of its shapes on the keep-out layers
# reaches into the band from the outline to REACH beyond it, and is not
# inside the outline.
proc edge_nets {block rings reach layer_names} {
    set levels {}
    foreach layer_name $layer_names {
        dict set levels $layer_name 1
    }
    set found {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$shape getVia]
                }
                set layers {}
                foreach via_box [$via getBoxes] {
                    set via_layer [$via_box getTechLayer]
                    if {$via_layer ne "NULL" && $via_layer ne ""} {
                        lappend layers [$via_layer getName]
                    }
                }
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            set on_layer 0
            foreach layer_name $layers {
                if {[dict exists $levels $layer_name]} {
                    set on_layer 1
                }
            }
            if {!$on_layer} {
                continue
            }
            set bx0 [$shape xMin]
            set by0 [$shape yMin]
            set bx1 [$shape xMax]
            set by1 [$shape yMax]
            set hit 0
            foreach ring $rings {
                lassign $ring x0 y0 x1 y1
                set inside  [expr {$bx0 >= $x0 && $bx1 <= $x1 && $by0 >= $y0 && $by1 <= $y1}]
                set touches [expr {$bx1 > $x0 - $reach && $bx0 < $x1 + $reach && $by1 > $y0 - $reach && $by0 < $y1 + $reach}]
                if {$touches && !$inside} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

set in_ring [llength [edge_nets $block $rings $keep $keepout_layers]]
puts "eco: $in_ring top nets have a shape in the edge keep-out before the ECO"
set edge_nets [edge_nets $block $rings $near $keepout_layers]
puts [format "eco: %d top nets have a shape within %.2f um of a partition's edge and are routed again" \
          [llength $edge_nets] [expr {$near / double($dbu)}]]
foreach net $edge_nets {
    if {[lsearch -exact $changes $net] < 0} {
        lappend changes $net
    }
}

# ============================================================================
# Placement and routing
# ============================================================================

# The fillers make room for the larger cells and are laid again after them.
# The nets of a changed cell lose their wires, and the router takes up those.
if {[llength $changes]} {
    set fill_cells {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L}
    remove_fillers
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -start_incremental

    # Only the changed cells may move, so that no other cell leaves its wires.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    foreach net $changes {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/eco_drc.rpt -top_routing_layer M7 -verbose 1

    # No top shape may be left inside the keep-out ring.
    set left [edge_nets $block $rings $keep $keepout_layers]
    if {[llength $left]} {
        error "eco: [llength $left] top nets still have a shape in the edge keep-out, such as [[lindex $left 0] getName]"
    }
    puts "eco: no top net has a shape in the edge keep-out"
    check_antennas -report_file $reports/eco_antennas.txt
    global_connect
}

write_db $build/4_eco.odb
write_def $build/4_eco.def
