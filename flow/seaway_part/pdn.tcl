# ----------------------------------------------------------------------------
# pdn.tcl  Partition power grid, M1 to M6
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Cell grid
# ============================================================================

# Rails on M1 and M2 follow the rows. Straps on M5 (vertical) come every
# 2.7 um and on M6 (horizontal) every 5.4 um, and the M6 straps are the
# partition's power pins for the top's M7. At a 5.4 um M5 pitch the drop
# reached 0.66% of VDD against the 0.5% budget, most of it along the thin M2
# rails between straps, so the M5 pitch is halved.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Memory grid
# ============================================================================

# The memories' supply pins are M4 bars across their full width, reached by
# vias from the M5 straps that cross them.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
