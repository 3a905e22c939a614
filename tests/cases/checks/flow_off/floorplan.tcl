# ----------------------------------------------------------------------------
# floorplan.tcl  Floorplan settings off the targets
# ----------------------------------------------------------------------------

set target_utilization 0.70
set macro_halo         1.0
set channel            14.0
