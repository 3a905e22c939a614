# ----------------------------------------------------------------------------
# block_lef.tcl  Abstract of the routed top for the chip
# ----------------------------------------------------------------------------

foreach lef [regexp -all -inline {\S+} "$::env(TECH_LEF) $::env(CELL_LEFS) $::env(HANDOFF_LEFS)"] {
    read_lef $lef
}
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set name  [$block getName]
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set power_layers   {M8 M9}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc rect_line {box} {
    return "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

# ============================================================================
# Outline
# ============================================================================

# The die is an L, so the blockage is cut into horizontal bands between the
# polygon's corners, which leaves the notch open to the chip.
set points [[$block getDieAreaPolygon] getPoints]
if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
}
set edges {}
set ys {}
foreach start $points end [concat [lrange $points 1 end] [list [lindex $points 0]]] {
    lappend ys [lindex $start 1]
    if {[lindex $start 0] == [lindex $end 0]} {
        lappend edges [list [lindex $start 0] [lindex $start 1] [lindex $end 1]]
    }
}
set ys [lsort -integer -unique $ys]
set bands {}
foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach edge $edges {
        lassign $edge x y0 y1
        if {$middle > min($y0, $y1) && $middle < max($y0, $y1)} {
            lappend crossings $x
        }
    }
    foreach {left right} [lsort -integer $crossings] {
        lappend bands [list $left $low $right $high]
    }
}
set die   [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

# ============================================================================
# Macro
# ============================================================================

set lines {}
lappend lines "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" ""
lappend lines "MACRO $name" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" "  FOREIGN $name 0 0 ;" "  SIZE $width BY $height ;"

# Signal pins
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set use [string tolower [$bterm getSigType]]
    if {$use in {power ground}} {
        continue
    }
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
    lappend lines "  PIN [$bterm getName]" "    DIRECTION $direction ;" "    USE [string toupper $use] ;"
    foreach bpin [$bterm getBPins] {
        lappend lines "    PORT"
        foreach box [$bpin getBoxes] {
            lappend lines "      LAYER [[$box getTechLayer] getName] ;" [rect_line $box]
        }
        lappend lines "    END"
    }
    lappend lines "  END [$bterm getName]"
}

# Supply pins: the straps of the two upper layers
foreach net [$block getNets] {
    set use [$net getSigType]
    if {$use ni {POWER GROUND}} {
        continue
    }
    lappend lines "  PIN [$net getName]" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
    foreach layer $power_layers {
        lappend lines "      LAYER $layer ;"
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                    lappend lines [rect_line $box]
                }
            }
        }
    }
    lappend lines "    END" "  END [$net getName]"
}

# Blockage over the L on every signal layer
lappend lines "  OBS"
foreach layer $blocked_layers {
    lappend lines "    LAYER $layer ;"
    foreach band $bands {
        lassign $band x0 y0 x1 y1
        lappend lines "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
    }
}
lappend lines "  END" "END $name" "" "END LIBRARY"

set channel [open $::env(HANDOFF_LEF) w]
puts $channel [join $lines \n]
close $channel
puts "block_lef: [llength $bands] bands of blockage, outline $width x $height um"
