# ----------------------------------------------------------------------------
# abstract.tcl  Partition LEF and timing view for one corner
# ----------------------------------------------------------------------------

set corner $::env(ABSTRACT_CORNER)
set views  $::env(ABSTRACT_DIR)

foreach lef [regexp -all -inline {\S+} "$::env(TECH_LEF) $::env(CELL_LEFS)"] {
    read_lef $lef
}
foreach library [regexp -all -inline {\S+} $::env(ABSTRACT_LIBS)] {
    read_liberty $library
}
read_db $::env(ABSTRACT_SOURCE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
stage_hook constraints

# ============================================================================
# Timing view
# ============================================================================

# One corner is loaded in this session, so the view's clock-to-output and
# checks are that corner's alone.
estimate_parasitics -placement
write_timing_model -library_name seaway_part_$corner -cell_name seaway_part \
    $views/seaway_part_$corner.lib

# ============================================================================
# Physical view
# ============================================================================

# Every layer that the partition uses is closed over its whole area, and the
# top reaches it only at the south-edge pins and the M6 supply pins.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/seaway_part.lef
}
stage_hook end
