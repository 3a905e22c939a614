# ----------------------------------------------------------------------------
# pdn.tcl  Top power grid, M1 to M9, fed from the bumps
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Bumps
# ============================================================================

# Each rail has a bump every 50 um in x and y, and the VSS bumps sit 25 um
# north-east of the VDD bumps. A bump lands on a 16 um pad on M9, under
# which three straps of its own rail run on M9, 6 um apart.
set bump_pitch      50.0
set bump_origin     25.0
set rail_offset     25.0
set bump_pad        16.0
set pad_straps      {-6.0 0.0 6.0}
set pad_width       3.2
set mesh_width      1.6

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# Rails and the lower straps match the partition's own grid.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 runs over everything, partitions included, one pair every 10.8 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4

# M8 and M9 carry power only. M8 alternates VDD and VSS every 3 um, so that
# no M7 strap runs more than 6 um from a feed of its rail. On M9 each pad
# column holds three wide straps and one narrow strap of its rail on either
# side, in the gap between the columns. pdngen drops a strap that comes
# closer to one of its own net than about its width, which rules out
# narrower straps at a finer pitch under the pad. A strap's offset is its
# centre line.
set m8_pitch        6.0
set gap_strap       10.5
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$m8_pitch / 2 - $mesh_width}] \
    -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
foreach net {VDD VSS} first [list $bump_origin [expr {$bump_origin + $rail_offset}]] {
    set offsets [concat [expr {-$gap_strap}] $pad_straps $gap_strap]
    set widths  [list $mesh_width $pad_width $pad_width $pad_width $mesh_width]
    foreach shift $offsets strap_width $widths {
        add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width -pitch $bump_pitch \
            -offset [expr {$first + $shift}]
    }
}

# The via arrays between M6 and M7 and between M8 and M9 get a wider cut
# pitch, because the stock pitch breaks the deck's V6 spacing and the GDS
# check of V8. The M7 to M8 and M8 to M9 arrays are capped at six rows and
# columns, which keeps the dense M8 from multiplying the cut count.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -max_rows 6 -max_columns 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 6 -max_columns 6

# ============================================================================
# Partitions
# ============================================================================

# A partition's supply pins are its M6 straps, joined to the M7 straps that
# cross it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {seaway_part} \
    -halo [list $part_halo $part_halo $part_halo $part_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# M8 and M9 have no resistance in the platform, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS
