# ----------------------------------------------------------------------------
# read_kit.tcl  Technology, cells, memories and wire values
# ----------------------------------------------------------------------------

foreach lef [regexp -all -inline {\S+} "$::env(TECH_LEF) $::env(CELL_LEFS)"] {
    read_lef $lef
}
foreach library [regexp -all -inline {\S+} $::env(LIBS)] {
    read_liberty $library
}
