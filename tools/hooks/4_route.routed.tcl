# ----------------------------------------------------------------------------
# 4_route.routed.tcl  Mends markers that detailed routing leaves
# ----------------------------------------------------------------------------

# detailed_route can stop with a few markers, mostly at macro pins, once its
# count stops falling. finish_route goes on from the same wires.
set markers [finish_route]
puts "route: $markers markers left after finish_route"
drt::check_drc -output_file $::reports/route_drc_finished.rpt
