# ----------------------------------------------------------------------------
# pins.tcl  Partition ports on the south edge by interface
# ----------------------------------------------------------------------------

# The top faces every partition's south edge to the spine, with the hub to
# the west and the collector to the east. The groups run west to east in
# that order, with the clock and reset at the middle of the edge and the
# tone output east of them. Pins stay clear of the outer memory columns.

set pin_left   [expr {$core_left + $rls_width + $macro_halo}]
set pin_right  [expr {$core_right - $rls_width - $macro_halo}]
set pin_middle [expr {($core_left + $core_right) / 2}]
set clock_gap  1.0

set west_groups {
    bist  {bist_*}
    obs   {obs_*}
    cup   {cup_*}
    cin   {cin_*}
    tin   {tin_*}
}
set east_groups {
    tout  {tout_*}
    event {evt_* init_busy idle}
    cfg   {cfg_*}
    scan  {scan_* test_mode}
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Each group takes a share of its half of the edge in proportion to its pins.
proc constrain_groups {groups from to} {
    set total 0
    dict for {group patterns} $groups {
        dict set names $group [port_names $patterns]
        incr total [llength [dict get $names $group]]
    }
    set pitch [expr {($to - $from) / double($total)}]
    set start $from
    dict for {group patterns} $groups {
        set end [expr {$start + $pitch * [llength [dict get $names $group]]}]
        set_io_pin_constraint -pin_names [dict get $names $group] \
            -region [format "bottom:%.3f-%.3f" $start $end]
        puts [format "pins: %-5s %3d pins at x = %.1f to %.1f um" $group \
                  [llength [dict get $names $group]] $start $end]
        set start $end
    }
}

constrain_groups $west_groups $pin_left [expr {$pin_middle - $clock_gap}]
constrain_groups $east_groups [expr {$pin_middle + $clock_gap}] $pin_right
set_io_pin_constraint -pin_names {clk rst_n} \
    -region [format "bottom:%.3f-%.3f" [expr {$pin_middle - $clock_gap}] [expr {$pin_middle + $clock_gap}]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0 -min_distance 0.096
