# ----------------------------------------------------------------------------
# views.tcl  Partition LEF and timing view at one corner
# ----------------------------------------------------------------------------

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)

foreach lef [regexp -all -inline {\S+} "$::env(TECH_LEF) $::env(CELL_LEFS)"] {
    read_lef $lef
}

# Only this corner's libraries are read, because with several corners in one
# session every view takes the slow clock-to-output.
foreach library [regexp -all -inline {\S+} $::env(VIEW_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEW_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
stage_hook constraints
read_spef $::env(VIEW_SPEF)

# ============================================================================
# Timing view
# ============================================================================

file mkdir $views
write_timing_model -library_name seaway_part_$corner -cell_name seaway_part \
    $views/seaway_part_$corner.lib

source flow/common/insertion.tcl
write_insertion $views/seaway_part_$corner.clock

# ============================================================================
# Physical view
# ============================================================================

# Every layer that the partition uses is closed over its whole area, so the
# top reaches it only at the south-edge pins and the M6 supply pins. The
# closed area is the bounding box of all shapes, which the cells' rails and
# implants overhang by 23 nm, and the top's router then reads a wire that
# meets a pin from outside as a short. The obstructions are cut back to the
# outline.
if {$corner eq "slow"} {
    set lef $views/seaway_part.lef
    write_abstract_lef -bloat_occupied_layers $lef

    set die   [[ord::get_db_block] getDieArea]
    set dbu   [[ord::get_db_block] getDefUnits]
    set right [expr {[$die xMax] / double($dbu)}]
    set top   [expr {[$die yMax] / double($dbu)}]
    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel
    set inside 0
    set clipped {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
            set line "$head[expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]$tail"
        }
        lappend clipped $line
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $clipped \n]
    close $channel
}
stage_hook end
