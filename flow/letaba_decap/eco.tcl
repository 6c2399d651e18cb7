# Slow-corner hold, slew and clock slew on the top's routed layout, as in flow/eco.tcl, except for the route.
# The shared stage routes every net again from scratch, which would throw away the top's clock
# routes of grt_clock and let the router push the clock nets into the north strip again (DR-23).
# Here only the nets that the repair touches lose their wires. The incremental global route is
# begun before the first edit, since begun after it the new nets got no guides (r13).
source [file dirname [info script]]/../lib.tcl
source $flow_dir/corners.tcl
# Hold and slew are repaired at the slow corner. On r30's routed layout the clk_h tree had grown
# 56 ps from the global route, and hold missed by 25.9 ps at SS (17.1 ps at FF) on the merger's
# clk_core to clk_h paths, which the grt stage had left at +10.1 ps at SS; the slew misses at
# sign-off were at SS too. Fast-corner hold is left to the threshold-voltage swaps of eco_hold,
# since with both corners in one session clk_h carries the slow latency up to its divider at the
# fast corner as well (flow/corners.tcl).
set corners {slow}

load_corners eco_setup
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
set_propagated_clock [all_clocks]
source $flow_dir/parasitics.tcl
read_layout_parasitics eco_setup
write_summary eco_unrepaired

# A route that the router left with violations (reports/route_violations.txt) gets no new cells.
# The router's pass for them would work again on every violation of the route, and on r26 it
# took them from 6,633 to 19,703. Hold and slew are then left to the threshold-voltage swaps of
# the eco_hold and eco_slew stages, which keep the wires.
set in [open $build_dir/reports/route_violations.txt]
set route_violations [string trim [read $in]]
close $in
if {![string is integer -strict $route_violations]} { error "route_violations.txt: no count" }
if {$route_violations} {
  puts "FLOW-MISS: $route_violations routing violations after the route stage, so the ECO adds no cells"
  save_stage eco
  flow_finish
  exit 0
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getPlacementStatus] }
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }

routing_layers
if {![grt::have_routes]} { flow_fail "no global route in eco_setup.odb" }
global_route -start_incremental

# Clock pins whose slew at SS is over 70 ps: signoff's limit is 60 ps at TT, and r30's seven
# misses there (77.9 ps) were merger registers on a branch of the clk_h tree that the tree
# builder had spread over 110 um of the fence. The far half of such a net's sinks, by distance
# from its driver, gets a clock buffer of its own at their centre, and a net with one load a
# repeater halfway.
proc far_half {net} {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { return {} }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
  }
  if {![llength $loads]} { return {} }
  # a single load gets a repeater halfway along the net
  if {[llength $loads] == 1} {
    lassign [lindex $loads 0] distance x y pin
    return [list [list $pin] [expr {($x + $driver_x) / 2000.0}] [expr {($y + $driver_y) / 2000.0}] 1]
  }
  set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / [llength $far] / 1000.0}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / [llength $far] / 1000.0}]
  return [list [lmap load $far { lindex $load 3 }] $x $y [llength $loads]]
}
set clock_slew_limit 70
set clock_nets {}
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew_limit} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [lsearch -exact $clock_nets [get_full_name $net]] < 0} { lappend clock_nets [get_full_name $net] }
}
if {[llength $clock_nets] > 50} { flow_fail "[llength $clock_nets] clock nets over $clock_slew_limit ps of slew: the limit is set wrongly" }
set index 0
foreach name $clock_nets {
  set split [far_half [get_nets $name]]
  if {![llength $split]} { puts "eco: clock net $name has no single driver, not split"; continue }
  lassign $split pins x y count
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
    -buffer_name eco_clock_$index -net_name eco_clock_net_$index
  puts "eco: clock net $name split, [llength $pins] of $count sinks behind a buffer at $x $y"
  incr index
}
foreach net [$block getNets] { if {[string match eco_clock_net_* [$net getName]]} { $net setSigType CLOCK } }

# slew within 20 ps of the kit's limit at SS
set slew_limit 300
set_max_transition $slew_limit [current_design]
set text [capture { report_check_types -max_slew -violators }]
set_max_transition 320 [current_design]
set split_nets {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[llength $net] && [lsearch -exact $split_nets [get_full_name $net]] < 0} { lappend split_nets [get_full_name $net] }
}
# The bound catches a wrong limit, not a count to split: r26's global route read 22 nets over it
# at FF, most of them scan-enable leaves of the top-level port registers, and sign-off read 396
# pins over 320 ps at SS on r30's layout.
if {[llength $split_nets] > 400} { flow_fail "[llength $split_nets] nets near the slew limit: the limit is set wrongly" }
foreach name $split_nets {
  set split [far_half [get_nets $name]]
  if {![llength $split]} { puts "eco: $name has no single driver, not split"; continue }
  lassign $split pins x y count
  set index [lsearch -exact $split_nets $name]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $pins \
    -location [list $x $y] -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  puts "eco: $name split, [llength $pins] of $count loads behind a buffer at $x $y"
}

repair_timing -hold -hold_margin 5 -verbose
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
puts "eco: [llength $added] cells added"

if {[llength $added]} {
  # New cells keep a site clear on each side. Abutting an untouched register, they left its
  # scan-enable pin without an access point (DRT-1231 on r31's route).
  set_placement_padding -instances [get_cells [lmap inst $added { $inst getName }]] -left 1 -right 1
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

  # new nets and nets that lost or gained a pin
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
  puts "eco: $rerouted nets routed again"
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

  # the route is clean here, so the router gets its iterations, as the route stage does
  set end_iter 12
  # The router can stop with DRT-1231, a pin that it finds no access point for, on a net that the
  # repair left alone or on one that it split (r26: a merger register's scan-enable pin). That
  # net's wires are taken away too and the router runs again, at most five times; the pins come
  # from the router's message in this stage's log.
  set log_file $build_dir/eco.log
  set cleared {}
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $build_dir/reports/eco_drc.rpt
    if {![catch {detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter $end_iter -verbose 1} message]} break
    if {![string match *DRT-1231* $message] || $attempt > 5 || ![file exists $log_file]} { error $message }
    set in [open $log_file]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $in]]
    close $in
    set freed 0
    foreach {line pin} $pins {
      if {[dict exists $cleared $pin]} continue
      dict set cleared $pin 1
      if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} { error "DRT-1231 pin $pin: no instance name" }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "DRT-1231 pin $pin: no instance $inst_name" }
      set net [[$inst findITerm $term_name] getNet]
      if {$net eq "NULL"} { error "DRT-1231 pin $pin: no net" }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "eco: DRT-1231 on $pin, wires of [$net getName] taken away (attempt $attempt)"
      incr freed
    }
    if {!$freed} { error "DRT-1231 again with no new pin in $log_file: $message" }
  }
  set markers 0
  if {[file exists $build_dir/reports/eco_drc.rpt]} {
    set in [open $build_dir/reports/eco_drc.rpt]
    foreach line [split [read $in] \n] { if {[string match "violation type:*" $line]} { incr markers } }
    close $in
  }
  puts "eco: $markers violations after detailed routing ($route_violations after the route stage)"
  set out [open $build_dir/reports/eco_violations.txt w]
  puts $out $markers
  close $out
  if {$markers} { puts "FLOW-MISS: $markers routing violations after the ECO" }
} else {
  global_route -end_incremental
}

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
