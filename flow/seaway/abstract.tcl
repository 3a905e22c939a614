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

# A source with its clock tree is timed with propagated clocks, so that the
# view carries the tree's insertion delay for the top's tree to balance.
set ::clock_tree_built $::env(ABSTRACT_TREE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
stage_hook constraints

# ============================================================================
# Timing view
# ============================================================================

# One corner is loaded in this session, so the view's clock-to-output and
# checks are that corner's alone. A routed source brings its own parasitics.
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
    read_spef $::env(ABSTRACT_SPEF)
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name seaway_part_$corner -cell_name seaway_part \
    $views/seaway_part_$corner.lib

source flow/common/insertion.tcl
write_insertion $views/seaway_part_$corner.clock

# ============================================================================
# Physical view
# ============================================================================

# Every layer that the partition uses is closed over its whole area, and the
# top reaches it only at the south-edge pins and the M6 supply pins. The
# obstructions are then cut back to the outline.
if {$corner eq "slow"} {
    set lef $views/seaway_part.lef
    write_abstract_lef -bloat_occupied_layers $lef.raw
    puts [exec tclsh flow/seaway/clip_lef.tcl $lef.raw $lef]
    file delete $lef.raw
}
stage_hook end
