# Fast-corner hold in func on the routed layout. The slow-corner ECO (eco) adds no cells to a route with a marker left,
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

eco_fix_finish eco_fix $snapshot
