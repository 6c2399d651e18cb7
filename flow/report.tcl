source [file dirname [info script]]/lib.tcl
source $flow_dir/checks.tcl
source $flow_dir/corners.tcl
set corners [list $::env(REPORT_CORNER)]
load_corners final
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
set_propagated_clock [all_clocks]

source $flow_dir/parasitics.tcl
read_layout_parasitics final
write_summary final_$::env(REPORT_CORNER)
report_stage final_$::env(REPORT_CORNER)
