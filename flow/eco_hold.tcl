source [file dirname [info script]]/lib.tcl
source $flow_dir/corners.tcl
source $flow_dir/hold_swaps.tcl
set corners {fast}
load_timed_stage eco
source $flow_dir/parasitics.tcl
read_layout_parasitics eco
write_summary eco_hold_unrepaired

# Fast-corner hold that the ECO's new route left (r13: -4.0 ps), by threshold-voltage swaps only
# (repair_hold_by_swaps in flow/hold_swaps.tcl).
repair_hold_by_swaps
write_summary eco_hold

save_stage eco_hold
flow_finish
