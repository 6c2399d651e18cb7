source [file dirname [info script]]/lib.tcl
load_stage grt_shift
if {![grt::have_routes]} { error "no global route in grt_shift.odb" }
file mkdir $build_dir/reports

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/maze.log \
  -drc_report_iter_step 5 -verbose 1

set markers 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
  set in [open $build_dir/reports/route_drc.rpt]
  foreach line [split [read $in] \n] { if {[string match "violation type:*" $line]} { incr markers } }
  close $in
}
puts "route: $markers violations after detailed routing"
if {$markers} { flow_fail "$markers routing violations" }

save_stage route
flow_finish
