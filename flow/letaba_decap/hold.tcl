source [file dirname [info script]]/../lib.tcl
source $flow_dir/corners.tcl
set corners {fast}
load_corners cts
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_summary unrepaired

# Fast-corner hold without margin, as in flow/hold.tcl. The kit's hold buffers (HB1xp67 to
# HB4xp67) are freed here: with plain buffers only, the top took 7,016 in this stage and 10,392
# in all, and they crowded M2 and M4 where the detailed router then stalled (r18). With them the
# stage took 2,211 (trial on r19's placement).
set hold_margin 0
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
legalizer_padding
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_legality
estimate_parasitics -placement
write_summary hold

save_stage hold
flow_finish
