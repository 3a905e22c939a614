# ----------------------------------------------------------------------------
# 2_place.constraints.tcl  Repair settings of the layout tool
# ----------------------------------------------------------------------------

# Close reachable ends at the top
if {$::env(LEVEL) eq "seaway"} {
    set_opt_config -close_reachable 1
}
