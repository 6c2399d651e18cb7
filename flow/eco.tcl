source [file dirname [info script]]/lib.tcl
source $flow_dir/corners.tcl
set corners {fast}

load_timed_stage eco_setup
source $flow_dir/parasitics.tcl
read_layout_parasitics eco_setup
write_summary eco_unrepaired

# Fast-corner hold on the extracted layout, which read the same slack as sign-off to 0.1 ps (r08).
# Only the new buffers may move in legalization, and any new cell costs a whole detailed route,
# so there is no margin.
set hold_margin 0
set block [ord::get_db_block]
set before [placement_snapshot]

# Slew within 30 ps of the kit's 320 ps limit at FF. A net whose wire is too long for any driver
# (r12: a scan enable leaf at 354 ps) has its far half of loads moved behind a buffer at their centre.
set slew_limit 290
set violators [slew_violators $slew_limit]
set_max_transition 320 [current_design]
set split_nets {}
foreach name $violators {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[llength $net] && [lsearch -exact $split_nets [get_full_name $net]] < 0} { lappend split_nets [get_full_name $net] }
}
if {[llength $split_nets] > 20} { flow_fail "[llength $split_nets] nets near the slew limit: too many to split by hand" }
set split_buffer BUFx6f_ASAP7_75t_SL
set split_done {}
foreach name $split_nets {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { puts "eco: $name has no single driver, not split"; continue }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
  }
  if {[llength $loads] < 2} { puts "eco: $name has [llength $loads] load, not split"; continue }
  set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach load $far {
    lassign $load distance x y pin
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins $pin
  }
  set location [list [expr {$sum_x / [llength $far] / 1000.0}] [expr {$sum_y / [llength $far] / 1000.0}]]
  # named here, since the command crashes when it has to make up a name (in makeNewName)
  insert_buffer -buffer_cell $split_buffer -load_pins $pins -location $location \
    -buffer_name eco_slew_[llength $split_done] -net_name eco_slew_net_[llength $split_done]
  lappend split_done $name
  puts "eco: $name split, [llength $far] of [llength $loads] loads behind a buffer at $location"
}

repair_timing -hold -hold_margin $hold_margin -verbose
set added [added_cells $before]
puts "eco: [llength $added] cells added"

if {[llength $added]} {
  legalize_added $before

  # Every signal net is routed again, globally and in detail. Taking up only the wires of the nets
  # that the new cells joined, and of their neighbours, still left pins that the router could not
  # reach (DRT-1231, on u_realigner flops beside new buffers). An incremental global route begun
  # after the edits gave the new nets no guides, and the detailed router left them open without
  # a violation (r13).
  routing_layers
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -congestion_iterations 30
  file delete -force $build_dir/reports/eco_drc.rpt
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
  set markers [route_markers $build_dir/reports/eco_drc.rpt]
  puts "eco: $markers violations after detailed routing"
  if {$markers} { flow_fail "$markers routing violations after the ECO" }
}

check_open_nets eco
save_stage eco
flow_finish
