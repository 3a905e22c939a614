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
# one by one.
set observation [port_names {obs_valid obs_subband* obs_data*}]
set half [expr {([llength $observation] + 1) / 2}]
set pin_step 0.192
set pin_depth 0.084

set first_x [expr {0.012 + 0.048 * ceil(($arm_width + $pin_margin - 0.012) / 0.048)}]
set index 0
foreach name [lrange $observation 0 [expr {$half - 1}]] {
    place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $pin_depth] \
        -location [list [expr {$first_x + $pin_step * $index}] [expr {$arm_height - $pin_depth / 2}]]
    incr index
}
set last_x [expr {$first_x + $pin_step * ($index - 1)}]

set first_y [expr {0.012 + 0.048 * ceil(($arm_height + $pin_margin - 0.012) / 0.048)}]
set index 0
foreach name [lrange $observation $half end] {
    place_pin -pin_name $name -layer M4 -pin_size [list $pin_depth 0.024] \
        -location [list [expr {$arm_width - $pin_depth / 2}] [expr {$first_y + $pin_step * $index}]]
    incr index
}
set last_y [expr {$first_y + $pin_step * ($index - 1)}]
puts [format "pins: obs      %3d pins on the notch, x = %.1f to %.1f um and y = %.1f to %.1f um" \
          [llength $observation] $first_x $last_x $first_y $last_y]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 0 -min_distance 0.192
