source [file dirname [info script]]/lib.tcl
source $flow_dir/corners.tcl
set corners {fast}
load_timed_stage cts
estimate_parasitics -placement
write_summary unrepaired

# Fast-corner hold without margin: at 10 ps nearly every scan input counted, and the 4,837
# buffers did not legalise. Setup is judged again at the slow corner after global routing.
set hold_margin 0
if {[llength $hold_buffers]} { unset_dont_use [get_lib_cells $hold_buffers] }
legalizer_padding
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_legality
estimate_parasitics -placement
write_summary hold

save_stage hold
flow_finish
