# Slow-corner setup on the routed layout that eco_fix_slew left, and the slow-corner hold misses
# for eco_fix to mend. r37's sign-off missed setup by 18.5 ps on one endpoint,
# u_replay_check.rc_tbl_ack into the enable of the clock gate u_reg_ring.u_request.u_buffer_gate;
# r44's passed setup (+0.9 ps) and missed hold at SS by 1.0 ps on 9 endpoints (mac_tdata[171] into
# u_port2). Cells on a setup path were SLVT already, so this stage sizes and buffers, and only
# where setup misses. The swaps of threshold voltage are left out, since repair_timing's own swap
# crashed in the global router's callback (eco_setup) and eco_setup did them.
source [file dirname [info script]]/../eco_fix_lib.tcl
set corners {slow}
eco_fix_load eco_fix_slew func
write_summary eco_fix_setup_unrepaired
set snapshot [eco_fix_snapshot]
global_route -start_incremental
set setup_wns [worst_slack -max]
if {$setup_wns < 0} {
  # Buffer removal is skipped too: its slack estimate crashed (a segmentation fault in
  # Resizer::stitchTrees) on r43's layout, where the route stage's marker net had been routed again.
  repair_timing -setup -setup_margin 3 -skip_vt_swap -skip_crit_vt_swap -skip_gate_cloning -skip_buffer_removal -verbose
} else {
  puts [format "eco_fix: setup at SS %.1f ps, no setup repair" $setup_wns]
}

# Hold endpoints within 3 ps of missing at SS, with their setup slack, for eco_fix to mend in the
# same route as the fast corner's misses, since each ECO route restarts the router at every
# DRT-1231 stop (r46, 15 minutes an attempt). Sign-off read 9 misses at SS on r44 where the flow
# read 2, so the margin is wider than the 1 ps of the other stages. The endpoints are read from
# report_checks' table, since find_timing_paths stopped here with a segmentation fault in its
# endpoint property.
set text [capture { report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 3.0 -format end }]
set out [open $build_dir/reports/eco_fix_setup_hold.txt w]
set count 0
foreach line [split $text \n] {
  if {![regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$} [string trim $line] -> name required arrival slack]} continue
  set pin [get_pins -quiet [expr {[string first {\[} $name] < 0 ? [string map [list {[} {\[} {]} {\]}] $name] : $name}]]
  if {![llength $pin]} { puts "eco_fix: hold endpoint $name at SS is a port, left"; continue }
  puts $out [format "%s %.2f %.2f" $name $slack [get_property $pin slack_max]]
  incr count
}
close $out
puts "eco_fix: $count hold endpoints within 3 ps of missing at SS"

set moved [eco_fix_legalize $snapshot]
puts "eco_fix: [llength $moved] cells added or resized"
eco_fix_finish eco_fix_setup $snapshot {} $moved
