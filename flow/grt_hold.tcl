source [file dirname [info script]]/lib.tcl
source $flow_dir/corners.tcl
set corners {fast}
load_timed_stage grt
routing_layers
estimate_parasitics -global_routing
write_summary grt_unrepaired

# Fast-corner hold on global-route parasitics. The margin covers the gap to extraction, which
# cost 8 ps on scan hops between clock-gated branches at sign-off (r08). At 12 ps, 5,141 buffers
# went in and legalization stretched the wiring by 27%, so what is left goes to the ECO after routing.
repair_hold_on_route grt_hold 5 $build_dir/reports/congestion_hold.rpt

save_stage grt_hold
flow_finish
