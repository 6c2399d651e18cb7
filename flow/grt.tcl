source [file dirname [info script]]/lib.tcl
source $flow_dir/checks.tcl
source $flow_dir/corners.tcl
load_timed_stage hold

routing_layers
set congestion $build_dir/reports/congestion.rpt
file mkdir $build_dir/reports

if {[catch {global_route -congestion_iterations 30 -congestion_report_file $congestion -verbose} message]} {
  flow_fail "global route: $message"
  flow_finish
}
estimate_parasitics -global_routing
write_summary routed

# repair on global-route parasitics; sign-off read 13 ps at SS where this stage gave 11.5 (r08)
set setup_margin 30
set hold_margin 10
legalizer_padding
repair_design
reroute_repairs $congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
reroute_repairs $congestion
check_legality
estimate_parasitics -global_routing
write_summary grt

save_stage grt
report_stage grt
flow_finish
