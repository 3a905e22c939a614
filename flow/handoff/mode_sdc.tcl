# ----------------------------------------------------------------------------
# mode_sdc.tcl  Constraints of a routed level in one mode
# ----------------------------------------------------------------------------

foreach lef [regexp -all -inline {\S+} "$::env(TECH_LEF) $::env(CELL_LEFS) $::env(HANDOFF_LEFS)"] {
    read_lef $lef
}
foreach library [regexp -all -inline {\S+} $::env(HANDOFF_LIBS)] {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)

# The mode comes from SIGNOFF_MODE, which the constraints read first.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 3 $::env(HANDOFF_SDC)
