source [file dirname [info script]]/lib.tcl
source $flow_dir/corners.tcl
set corners {fast}
load_corners grt_hold
set ::clock_tree_built 1
read_constraints shift
set_parasitics_model
set_propagated_clock [all_clocks]
routing_layers
estimate_parasitics -global_routing
write_summary grt_shift_unrepaired

# Fast-corner hold in shift, where the divided domains run on scan_clk through their muxes and
# the MAC pins are timed against scan_clk: one such endpoint missed by 1.7 ps at sign-off (r09).
set hold_margin 2
set congestion $build_dir/reports/congestion_shift.rpt
legalizer_padding
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
# overflow, met only at the top, is left to the detailed router, whose stage fails on any violation
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
check_legality
estimate_parasitics -global_routing
write_summary grt_shift

save_stage grt_shift
flow_finish
