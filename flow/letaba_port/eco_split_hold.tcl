# Fast-corner hold after eco_split's route, by threshold-voltage swaps only (repair_hold_by_swaps
# in flow/hold_swaps.tcl), which keep every wire. r53's final layout from eco_split_route read hold
# -0.2 ps at FF on four register-to-register paths whose nets the ECO route had moved.
source [file dirname [info script]]/../lib.tcl
source $flow_dir/corners.tcl
source $flow_dir/hold_swaps.tcl
set corners {fast}
load_timed_stage eco_split_route
source $flow_dir/parasitics.tcl
read_layout_parasitics eco_split_route
write_summary eco_split_hold_unrepaired
repair_hold_by_swaps
write_summary eco_split_hold
save_stage eco_split_hold
flow_finish
