source [file dirname [info script]]/lib.tcl
source $flow_dir/corners.tcl
# the stage before this one, eco_slew unless the Makefile names another (ECO_FIX in flow/route.mk)
load_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "eco_slew"}]

# fill every row, in the flavour of each gap's neighbours; decaps could break spacing to the routed wires
set fillers {}
foreach vt $vt_all { lappend fillers FILLER_ASAP7_75t_[dict get $vt_tag $vt] FILLERxp5_ASAP7_75t_[dict get $vt_tag $vt] }
filler_placement $fillers
global_connect
check_legality

# the database and DEF go out before any extraction, which drops the router's patches
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
flow_finish
