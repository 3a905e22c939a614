# ----------------------------------------------------------------------------
# clip_lef.tcl  Cuts a block's obstructions back to its outline
# ----------------------------------------------------------------------------

# The closed area of an abstract is the bounding box of all shapes, which
# the cells' implant and the rails overhang by 23 nm. The router then takes a
# wire that meets a pin from outside for a short against the block.
lassign $argv source target

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set width ""
foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        break
    }
}
if {$width eq ""} {
    error "clip_lef: no SIZE in $source"
}

set in_obstruction 0
set clipped 0
set result {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        set box [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
        if {$box ne [list $x0 $y0 $x1 $y1]} {
            incr clipped
        }
        set line "$head[join $box { }]$tail"
    }
    lappend result $line
}

set channel [open $target w]
puts -nonewline $channel [join $result \n]
close $channel
puts "clip_lef: $clipped obstructions cut back to the $width x $height um outline in $target"
