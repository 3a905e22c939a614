# ----------------------------------------------------------------------------
# macros.tcl  Four memory columns facing two logic bands
# ----------------------------------------------------------------------------

# Every memory has its pins on its west edge, so R0 faces them west and MY
# faces them east. The RLS memories stand on the west and east edges with
# their pins turned inward. The coefficient, probe and tone memories stand
# back to back in the middle, each column facing its nearer band:
#
#   | rls0 MY |  west band  | coef0 R0 || coef2 MY |  east band  | rls2 R0 |
#   | rls1 MY |             | coef1 R0 || tbuf  MY |             | rls3 R0 |
#   |         |             | pbuf  R0 ||          |             |         |
#
# Columns are flush with the core's north edge, and the outer columns with
# its west and east edges, so that no short row is left beside a memory.

set macro_halo 2.0

# Memories keep a gap between them, side by side and one above the other,
# because their obstructions reach the outline on M1 to M4 and a wire to a
# pin at a corner would otherwise break the spacing to the next memory.
set macro_gap 1.08

set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Query
# ----------------------------------------------------------------------------

proc find_memories {block master_name name_pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set rls_memories   [find_memories $block fakeram_256x128 *]
set coef_memories  [find_memories $block fakeram7_64x256 *]
set tone_buffer    [find_memories $block fakeram7_128x64 *tbuf*]
set probe_buffer   [find_memories $block fakeram7_128x64 *pbuf*]

if {[llength $rls_memories] != 4 || [llength $coef_memories] != 3 \
        || [llength $tone_buffer] != 1 || [llength $probe_buffer] != 1} {
    error "macros: expected 4 RLS, 3 coefficient, 1 tone and 1 probe memory"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Memory pins sit on M4 at 0.288 um from a 0.048 um offset, so a lower edge on
# the 0.048 um grid puts each pin on an M4 track.
proc place_column {instances left right orient top gap dbu} {
    foreach inst $instances {
        set master [$inst getMaster]
        set width  [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set y [expr {floor(($top - $height) / 0.048) * 0.048}]
        if {$left ne ""} {
            set x [expr {ceil($left / 0.054) * 0.054}]
        } else {
            set x [expr {floor(($right - $width) / 0.054) * 0.054}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set top [expr {$y - $gap}]
    }
}

proc master_width {inst dbu} {
    expr {[[$inst getMaster] getWidth] / double($dbu)}
}

set rls_width  [master_width [lindex $rls_memories 0] $dbu]
set coef_width [master_width [lindex $coef_memories 0] $dbu]
set band_width [expr {($core_right - $core_left - 2 * $rls_width - 2 * $coef_width - $macro_gap) / 2}]
set middle     [expr {$core_left + $rls_width + $band_width + $coef_width + $macro_gap / 2}]
set west_side  [expr {$middle - $macro_gap / 2}]
set east_side  [expr {$middle + $macro_gap / 2}]

place_column [lrange $rls_memories 0 1] $core_left "" MY $core_top $macro_gap $dbu
place_column [lrange $rls_memories 2 3] "" $core_right R0 $core_top $macro_gap $dbu
place_column [concat [lrange $coef_memories 0 1] $probe_buffer] "" $west_side R0 $core_top $macro_gap $dbu
place_column [concat [lrange $coef_memories 2 2] $tone_buffer] $east_side "" MY $core_top $macro_gap $dbu

puts [format "macros: bands %.2f um wide, middle columns %.2f um apart about x = %.2f um" $band_width $macro_gap $middle]
