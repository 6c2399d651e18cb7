# The top's clock nets, routed globally on their own before any signal net.
#
# On the top the SRAM row leaves M6 as the only horizontal layer over the SRAMs, and the
# partitions leave none. Routed together with the signal nets, the clock nets crossing the row
# were pushed into the north strip by the router's congestion passes (up to 357 um longer than
# their pins' span), and the clk_core insertion read 1,078 ps on the global route's parasitics
# against 683 ps on estimated wires (r14). Routed alone the same tree read 705 ps. So the clock
# nets are routed first, and flow/letaba_decap/grt_signal.tcl routes the signal nets around them.
source [file dirname [info script]]/../lib.tcl
source $flow_dir/checks.tcl
source $flow_dir/corners.tcl
load_timed_stage hold
routing_layers

# the router skips special nets, so the signal nets are marked special while the clock routes
set signals {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
    $net setSpecial
    lappend signals $net
  }
}
puts "grt_clock: [llength $signals] signal nets held back"
if {[catch {global_route -congestion_iterations 30 -verbose} message]} {
  flow_fail "clock global route: $message"
  flow_finish
}
foreach net $signals { $net clearSpecial }

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getGuides]]} { incr routed }
}
puts "grt_clock: $routed clock nets with guides"
if {!$routed} { flow_fail "no clock net has a global route" }

# clock figures on the clock nets' own routes (the signal nets have no wires yet)
estimate_parasitics -global_routing
write_summary grt_clock

save_stage grt_clock
flow_finish
