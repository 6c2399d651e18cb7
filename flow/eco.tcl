source [file dirname [info script]]/lib.tcl
source $flow_dir/corners.tcl
set corners {fast}

load_corners eco_setup
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
set_propagated_clock [all_clocks]
source $flow_dir/parasitics.tcl
read_layout_parasitics eco_setup
write_summary eco_unrepaired

# Fast-corner hold on the extracted layout, which read the same slack as sign-off to 0.1 ps (r08).
# Only the new buffers may move in legalization, and any new cell costs a whole detailed route,
# so there is no margin.
set hold_margin 0
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getPlacementStatus] }
repair_timing -hold -hold_margin $hold_margin -verbose
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
puts "eco: [llength $added] cells added"

if {[llength $added]} {
  # untouched cells stay where they are
  dict for {name status} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {name status} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED"} { $inst setPlacementStatus PLACED }
  }
  check_legality

  # Every signal net is routed again along its guides. Taking up only the wires of the nets that
  # the new cells joined, and of their neighbours, still left pins that the router could not
  # reach (DRT-1231, on u_realigner flops beside new buffers).
  routing_layers
  global_route -start_incremental
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  file delete -force $build_dir/reports/eco_drc.rpt
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
  set markers 0
  if {[file exists $build_dir/reports/eco_drc.rpt]} {
    set in [open $build_dir/reports/eco_drc.rpt]
    foreach line [split [read $in] \n] { if {[string match "violation type:*" $line]} { incr markers } }
    close $in
  }
  puts "eco: $markers violations after detailed routing"
  if {$markers} { flow_fail "$markers routing violations after the ECO" }
}
save_stage eco
flow_finish
