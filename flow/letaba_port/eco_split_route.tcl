# The detailed route of eco_split again, in a session of its own. When a pin without an access
# point (DRT-1231) stops eco_split's router, the stage takes the wires of that pin's net away and
# calls the router again in the same session, whose view of the layout still holds those wires:
# on r53 that route stopped at 434 markers from its third iteration on, each iteration taking no
# time, and a router in a new session read the saved layout as it stood with none. This stage
# routes what is left and fails on any marker.
source [file dirname [info script]]/../lib.tcl
load_stage eco_split
routing_layers
file delete -force $build_dir/reports/eco_split_route_drc.rpt
detailed_route -output_drc $build_dir/reports/eco_split_route_drc.rpt -droute_end_iter 12 -verbose 1
set markers [route_markers $build_dir/reports/eco_split_route_drc.rpt]
puts "eco_split_route: $markers violations after detailed routing"
if {$markers} { flow_fail "$markers routing violations after eco_split_route" }
check_open_nets eco_split_route
save_stage eco_split_route
flow_finish
