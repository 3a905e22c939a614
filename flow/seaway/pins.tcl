# ----------------------------------------------------------------------------
# pins.tcl  Top ports by interface on the west, east and notch edges
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set pin_margin 1.0

# ============================================================================
# West and east edges
# ============================================================================

# The hub sits at the spine's west end, so the tone input takes the west
# edge at spine height, with the clock and reset above it and APB, TAP and
# scan along the west strip. The tone output leaves at the spine's east end.
set clock_top [expr {$arm_height + 4.0}]
set apb_top   [expr {$clock_top + 36.0}]
set tap_top   [expr {$apb_top + 8.0}]
set scan_top  [expr {$tap_top + 60.0}]

set spine_low [expr {$spine_bottom + $pin_margin}]
set edge_groups [list \
    tone_in  left  {tone_in_*}          $spine_low  $arm_height \
    clock    left  {clk rst_n}          $arm_height $clock_top \
    apb      left  {pclk presetn apb_*} $clock_top  $apb_top \
    tap      left  {tck trst_n tap_*}   $apb_top    $tap_top \
    scan     left  {scan_* test_mode}   $tap_top    $scan_top \
    tone_out right {tone_out_*}         $spine_low  [expr {$arm_height - $pin_margin}]]

foreach {group edge patterns from to} $edge_groups {
    set names [port_names $patterns]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
    puts [format "pins: %-8s %3d pins on the %s edge, y = %.1f to %.1f um" $group [llength $names] $edge $from $to]
}

# ============================================================================
# Notch edges
# ============================================================================

# The observations enter next to the notch's inner corner, half along its
# south edge on M5 and half up its west edge on M4, four tracks apart. Edge
# regions reach only the outer edges of the outline, so these pins are set
# one by one. The router takes the notch for an obstruction, so each pin
# stands one spacing inside it, and the M5 pins skip the grid's M5 straps.
set observation [port_names {obs_valid obs_subband* obs_data*}]
set half [expr {([llength $observation] + 1) / 2}]
set pin_step  0.192
set pin_depth 0.084
set pin_gap   0.072

set m5 [[ord::get_db_tech] findLayer M5]
set strap_spans {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m5 && [$wire yMax] >= round(($arm_height - 1.0) * $dbu)} {
                lappend strap_spans [list [expr {[$wire xMin] / double($dbu) - $pin_gap}] \
                                          [expr {[$wire xMax] / double($dbu) + $pin_gap}]]
            }
        }
    }
}

proc clear_of_straps {x spans} {
    foreach span $spans {
        if {$x + 0.012 > [lindex $span 0] && $x - 0.012 < [lindex $span 1]} {
            return 0
        }
    }
    return 1
}

set pin_x [expr {0.012 + 0.048 * ceil(($arm_width + $pin_margin - 0.012) / 0.048)}]
set first_x $pin_x
foreach name [lrange $observation 0 [expr {$half - 1}]] {
    while {![clear_of_straps $pin_x $strap_spans]} {
        set pin_x [expr {$pin_x + $pin_step}]
    }
    place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $pin_depth] \
        -location [list $pin_x [expr {$arm_height - $pin_gap - $pin_depth / 2}]]
    set last_x $pin_x
    set pin_x [expr {$pin_x + $pin_step}]
}

set first_y [expr {0.012 + 0.048 * ceil(($arm_height + $pin_margin - 0.012) / 0.048)}]
set index 0
foreach name [lrange $observation $half end] {
    place_pin -pin_name $name -layer M4 -pin_size [list $pin_depth 0.024] \
        -location [list [expr {$arm_width - $pin_gap - $pin_depth / 2}] [expr {$first_y + $pin_step * $index}]]
    incr index
}
set last_y [expr {$first_y + $pin_step * ($index - 1)}]
puts [format "pins: obs      %3d pins on the notch, x = %.1f to %.1f um and y = %.1f to %.1f um" \
          [llength $observation] $first_x $last_x $first_y $last_y]

# The grid's M6 straps reach the die's edges, so the edge pins keep to M4.
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0 -min_distance 0.192
