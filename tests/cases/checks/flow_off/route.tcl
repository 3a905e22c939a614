# ----------------------------------------------------------------------------
# route.tcl  Routing settings one layer above a partition's
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -top_routing_layer M7
