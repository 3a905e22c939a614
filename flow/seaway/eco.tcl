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
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
            lappend changes $net
        }
    }
}
close $channel
}
global_connect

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
    check_antennas -report_file $reports/eco_antennas.txt
    global_connect
}

write_db $build/4_eco.odb
write_def $build/4_eco.def
