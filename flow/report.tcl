source [file dirname [info script]]/lib.tcl
source $flow_dir/checks.tcl
source $flow_dir/corners.tcl
set corners [list $::env(REPORT_CORNER)]
load_timed_stage final

source $flow_dir/parasitics.tcl
read_layout_parasitics final
write_summary final_$::env(REPORT_CORNER)
report_stage final_$::env(REPORT_CORNER)
