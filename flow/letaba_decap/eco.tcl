# Slow-corner hold on the top's routed layout, as in flow/eco.tcl, except for the route.
# The shared stage routes every net again from scratch, which would throw away the top's clock
# routes of grt_clock and let the router push the clock nets into the north strip again (DR-23).
# Here only the nets that the repair touches lose their wires. The incremental global route is
# begun before the first edit, since begun after it the new nets got no guides (r13).
source [file dirname [info script]]/../lib.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco_fix_lib.tcl
# Hold is repaired at the slow corner. On r30's routed layout the clk_h tree had grown 56 ps
# from the global route, and hold missed by 25.9 ps at SS (17.1 ps at FF) on the merger's
# clk_core to clk_h paths, which the grt stage had left at +10.1 ps at SS. Fast-corner hold is
# left to the threshold-voltage swaps of eco_hold, since with both corners in one session clk_h
# carries the slow latency up to its divider at the fast corner as well (flow/corners.tcl).
set corners {slow}

load_timed_stage eco_setup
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
set before [placement_snapshot]
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [eco_fix_net_pins $net] }

routing_layers
if {![grt::have_routes]} { flow_fail "no global route in eco_setup.odb" }
global_route -start_incremental

# Nets near the slew limit and slow clock leaves are not split here. On r33 a buffer for the far
# half of each such net's loads (and a repeater on single loads) took the key unit's answer path
# from -70.4 to -311.4 ps at SS, and buffers on two clock leaves took clk_core's insertion from
# 576.1 to 623.4 ps; slew is left to the threshold-voltage swaps of eco_setup and eco_slew.
repair_timing -hold -hold_margin 5 -verbose
set added [added_cells $before]
puts "eco: [llength $added] cells added"

if {[llength $added]} {
  # New cells keep a site clear on each side. Abutting an untouched register, they left its
  # scan-enable pin without an access point (DRT-1231 on r31's route).
  set_placement_padding -instances [get_cells [lmap inst $added { $inst getName }]] -left 1 -right 1
  legalize_added $before

  # new nets and nets that lost or gained a pin
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [eco_fix_net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
  foreach name [eco_fix_scan_enable_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
  }
  puts "eco: $rerouted nets routed again, the scan-enable nets among them (flow/eco_fix_lib.tcl)"
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

  # the route is clean here, so the router gets its iterations, as the route stage does
  set end_iter 12
  # DRT-1231 stops are handled as in the eco_fix stages (flow/eco_fix_lib.tcl)
  set markers [eco_fix_detailed_route $end_iter $build_dir/reports/eco_drc.rpt $build_dir/eco.log]
  puts "eco: $markers violations after detailed routing ($route_violations after the route stage)"
  set out [open $build_dir/reports/eco_violations.txt w]
  puts $out $markers
  close $out
  if {$markers} { puts "FLOW-MISS: $markers routing violations after the ECO" }
} else {
  global_route -end_incremental
}

check_open_nets eco
save_stage eco
flow_finish
