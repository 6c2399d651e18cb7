# Fast-corner hold in func on the routed layout, then the detailed route of every net that the
# eco_fix stages freed. The slow-corner ECO (eco) adds no cells to a route with a marker left,
# and r37's route kept one; the threshold-voltage swaps of eco_hold then left 20 endpoints at FF
# (-14.3 ps) and 11 at SS (-5.3 ps), merger lane registers. Repaired after those swaps, the
# misses take a few buffers where r38's slow-corner repair before them put 246 into the merger's
# fence, which the router could not clear (221 violations after 12 iterations). Hold at SS is
# read again by the final report; with buffers that hold at FF, the slower corner gains more.
source [file dirname [info script]]/eco_fix_lib.tcl
set corners {fast}
eco_fix_load eco_fix_shift func
write_summary eco_fix_unrepaired
set snapshot [eco_fix_snapshot]
global_route -start_incremental
# 2 ps over the constraints' hold uncertainty, as grt_shift; with 3 ps the partition's signed-off
# layout took 108 buffers (a trial of these stages on it, r40)
repair_timing -hold -hold_margin 2 -verbose
set moved [eco_fix_legalize $snapshot]
puts "eco_fix: [llength $moved] cells added or resized"

# the route stage's markers: their nets are routed again with the rest
lassign [eco_fix_marker_nets $build_dir/reports/route_drc.rpt] route_markers marker_nets
puts "eco_fix: $route_markers markers after the route stage, on nets [join $marker_nets {, }]"
puts "eco_fix: [eco_fix_free_wires $snapshot $marker_nets] nets lose their wires"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco_fix.rpt

set markers [eco_fix_detailed_route 12 $build_dir/reports/eco_fix_drc.rpt $build_dir/eco_fix.log]
puts "eco_fix: $markers violations after detailed routing ($route_markers after the route stage)"
set out [open $build_dir/reports/eco_fix_violations.txt w]
puts $out $markers
close $out
if {$markers} { puts "FLOW-MISS: $markers routing violations after the eco_fix stages" }
set open_nets [eco_fix_open_nets]
puts "eco_fix: [llength $open_nets] signal nets without wires"
if {[llength $open_nets]} { flow_fail "[llength $open_nets] nets without wires, such as [lrange $open_nets 0 4]" }
save_stage eco_fix
flow_finish
