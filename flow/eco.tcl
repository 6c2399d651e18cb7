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

# Slew within 30 ps of the kit's 320 ps limit at FF. A net whose wire is too long for any driver
# (r12: a scan enable leaf at 354 ps) has its far half of loads moved behind a buffer at their centre.
set slew_limit 290
set_max_transition $slew_limit [current_design]
set text [capture { report_check_types -max_slew -violators }]
set_max_transition 320 [current_design]
set split_nets {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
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
  set markers 0
  if {[file exists $build_dir/reports/eco_drc.rpt]} {
    set in [open $build_dir/reports/eco_drc.rpt]
    foreach line [split [read $in] \n] { if {[string match "violation type:*" $line]} { incr markers } }
    close $in
  }
  puts "eco: $markers violations after detailed routing"
  if {$markers} { flow_fail "$markers routing violations after the ECO" }
}

# every signal net with a driver and a load has wires
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
puts "eco: [llength $open_nets] signal nets without wires"
if {[llength $open_nets]} { flow_fail "[llength $open_nets] nets without wires, such as [lrange $open_nets 0 4]" }
save_stage eco
flow_finish
