# Fast-corner hold in shift on the routed layout: r37's sign-off missed by 2.5 ps on two endpoints,
# fab_credit into u_merger.credit_pulse; r44's 3 shift misses at FF (-3.0 ps) were endpoints that
# missed in func too. The last eco_fix stage, after the func hold of eco_fix. One corner a
# session (flow/corners.tcl).
source [file dirname [info script]]/eco_fix_lib.tcl
set corners {fast}
eco_fix_load eco_fix shift
write_summary eco_fix_shift_unrepaired
set snapshot [eco_fix_snapshot]
global_route -start_incremental
repair_timing -hold -hold_margin 2 -verbose
set moved [eco_fix_legalize $snapshot]
puts "eco_fix: [llength $moved] cells added or resized"
eco_fix_finish eco_fix_shift $snapshot {} $moved
