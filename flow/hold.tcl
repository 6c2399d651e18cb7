source [file dirname [info script]]/lib.tcl
source $flow_dir/corners.tcl
set corners {fast}
load_corners cts
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_summary unrepaired

# Fast-corner hold without margin: at 10 ps nearly every scan input counted, and the 4,837
# buffers did not legalise. Setup is judged again at the slow corner after global routing.
set hold_margin 0
legalizer_padding
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_legality
estimate_parasitics -placement
write_summary hold

save_stage hold
flow_finish
