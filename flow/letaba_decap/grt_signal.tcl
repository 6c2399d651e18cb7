# The top's signal nets, routed globally around the clock routes of grt_clock.
#
# The clock nets are marked special, so the router leaves them and their guides alone. Their
# routes take about 1% of the resources (57 mm of wire, r15), and the upper layers are set two
# points further derated for them. Region adjustments along each clock route were tried first:
# the router then reported M4 with 60% more capacity than it has.
source [file dirname [info script]]/../lib.tcl
source $flow_dir/checks.tcl
source $flow_dir/corners.tcl
load_timed_stage grt_clock
routing_layers
set_global_routing_layer_adjustment M4-$top_layer 0.07

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set guides [$net getGuides]
  if {![llength $guides]} continue
  set boxes {}
  foreach guide $guides {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend clocks [list $net $boxes]
  $net setSpecial
}
puts "grt_signal: [llength $clocks] clock nets held with their routes"
if {![llength $clocks]} { flow_fail "no clock route from grt_clock" }

set congestion $build_dir/reports/congestion.rpt
file mkdir $build_dir/reports
if {[catch {global_route -congestion_iterations 30 -congestion_report_file $congestion -verbose} message]} {
  flow_fail "signal global route: $message"
  flow_finish
}

# the clock nets again as they were, with the guides of their own route
set lost 0
foreach entry $clocks {
  lassign $entry net boxes
  $net clearSpecial
  if {[llength [$net getGuides]] != [llength $boxes]} {
    $net clearGuides
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbGuide_create $net [$tech findLayer $layer] [odb::new_Rect $x0 $y0 $x1 $y1]
    }
    incr lost
  }
}
puts "grt_signal: guides of $lost clock nets written again"

save_stage grt_signal
flow_finish
