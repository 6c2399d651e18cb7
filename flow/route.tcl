source [file dirname [info script]]/lib.tcl
load_stage grt_shift
if {![grt::have_routes]} { error "no global route in grt_shift.odb" }
file mkdir $build_dir/reports

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# At most ROUTE_ITERATIONS router iterations, a bound a level that the Makefile sets. A route that
# still has violations then is saved all the same, so that the later stages, the GDS and
# sign-off's DRC and LVS report on it, and the count is written down as a miss (FLOW-MISS below
# and reports/route_violations.txt).
if {![info exists ::env(ROUTE_ITERATIONS)] || ![string is integer -strict $::env(ROUTE_ITERATIONS)]} {
  error "ROUTE_ITERATIONS is not set to a number of router iterations"
}
set iterations $::env(ROUTE_ITERATIONS)
detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/maze.log \
  -drc_report_iter_step 5 -droute_end_iter $iterations -verbose 1

set markers [route_markers $build_dir/reports/route_drc.rpt]
puts "route: $markers violations after detailed routing"
set out [open $build_dir/reports/route_violations.txt w]
puts $out $markers
close $out
if {$markers} { puts "FLOW-MISS: $markers routing violations left after at most $iterations iterations" }

save_stage route
flow_finish
