# ----------------------------------------------------------------------------
# liberty.tcl  Timing view of a routed level at one corner
# ----------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
set level  $::env(LEVEL)
set out    $::env(HANDOFF_DIR)

foreach lef [regexp -all -inline {\S+} "$::env(TECH_LEF) $::env(CELL_LEFS) $::env(HANDOFF_LEFS)"] {
    read_lef $lef
}

# Only this corner's libraries are read, because with several corners in
# one session every view takes the slow clock-to-output.
foreach library [regexp -all -inline {\S+} $::env(HANDOFF_LIBS)] {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(HANDOFF_SPEF)

# ============================================================================
# Timing view
# ============================================================================

file mkdir $out
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# ============================================================================
# Physical view
# ============================================================================

# The partition's abstract closes every layer it uses. It is cut back to
# the outline afterwards, as the top reads it.
if {[info exists ::env(HANDOFF_ABSTRACT)] && $::env(HANDOFF_ABSTRACT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)
}
