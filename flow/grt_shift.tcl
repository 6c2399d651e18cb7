source [file dirname [info script]]/lib.tcl
source $flow_dir/corners.tcl
set corners {fast}
load_timed_stage grt_hold shift
routing_layers
estimate_parasitics -global_routing
write_summary grt_shift_unrepaired

# Fast-corner hold in shift, where the divided domains run on scan_clk through their muxes and
# the MAC pins are timed against scan_clk: one such endpoint missed by 1.7 ps at sign-off (r09).
repair_hold_on_route grt_shift 2 $build_dir/reports/congestion_shift.rpt

save_stage grt_shift
flow_finish
