source [file dirname [info script]]/lib.tcl
source $flow_dir/corners.tcl
set corners {fast}
load_corners grt
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
set_propagated_clock [all_clocks]
routing_layers
estimate_parasitics -global_routing
write_summary grt_unrepaired

# Fast-corner hold on global-route parasitics. The margin covers the gap to extraction, which
# cost 8 ps on scan hops between clock-gated branches at sign-off (r08). At 12 ps, 5,141 buffers
# went in and legalization stretched the wiring by 27%, so what is left goes to the ECO after routing.
set hold_margin 5
set congestion $build_dir/reports/congestion_hold.rpt
legalizer_padding
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
# overflow, met only at the top, is left to the detailed router, whose stage fails on any violation
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
check_legality
estimate_parasitics -global_routing
write_summary grt_hold

save_stage grt_hold
flow_finish
