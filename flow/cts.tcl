source [file dirname [info script]]/lib.tcl
source $flow_dir/checks.tcl
source $flow_dir/corners.tcl
load_corners place
read_constraints func
set_parasitics_model

# legal placement and design rules before the tree
estimate_parasitics -placement
repair_design {*}$design_repair
legalizer_padding
detailed_placement
estimate_parasitics -placement
write_summary placed

# clock tree, after the level's own preparation, such as sinks that join the tree later
repair_clock_inverters
if {[file exists $flow_dir/$level/pre_tree.tcl]} { source $flow_dir/$level/pre_tree.tcl }
# no non-default rule on the tree, because timing repair on such trees stopped with ODB-0445
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the level's own balancing, such as a divided clock's delay stage
if {[file exists $flow_dir/$level/clock.tcl]} { source $flow_dir/$level/clock.tcl }
detailed_placement
estimate_parasitics -placement
write_summary tree
save_stage tree

# Port budgets now count from the mean register arrival, so the constraints are read again
# with the tree in place, before any repair.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_summary constrained

# slow-corner repair, with margin for global-route parasitics
set setup_margin 20
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
if {[llength $hold_buffers]} { unset_dont_use [get_lib_cells $hold_buffers] }
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_legality
estimate_parasitics -placement
write_summary cts

save_stage cts
report_stage cts
flow_finish
