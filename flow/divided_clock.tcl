set mux_cell $divided_mux.u_cell
set delay_cell BUFx2_ASAP7_75t_R
set balance_tolerance 8.0
set block [ord::get_db_block]

# The tree builder balances the divider's flop with the other clk_core sinks, which puts the
# divided clock a clock-to-output and a mux after the clk_core registers it meets. The flop,
# found back from the mux through its output inverter, is hung on the clk_core port net instead.
lassign [trace_divider $mux_cell $divided_clock] divider between
set root_net [[$block findBTerm clk_core] getNet]
set divider_iterm [$block findITerm [get_full_name $divider]]
$divider_iterm disconnect
$divider_iterm connect $root_net
# The synthesised INVx1 between divider and mux drives a long wire at 180 ps of slew, which
# costs about 100 ps at the slow corner. Every cell between them is made strong.
strengthen_divider $mux_cell $between
estimate_parasitics -placement
puts [format "clock: divider [get_full_name $divider] on [$root_net getName], clk_core mean %.1f ps, $divided_clock mean %.1f ps" \
  [clock_mean clk_core] [clock_mean $divided_clock]]

# delay stage at the divided clock's root, while it is early
set mux_location [[$block findInst $mux_cell] getLocation]
set location [list [expr {[lindex $mux_location 0] / 1000.0}] [expr {[lindex $mux_location 1] / 1000.0}]]
set stages 0
while {[clock_mean clk_core] - [clock_mean $divided_clock] > $balance_tolerance} {
  if {[incr stages] > 12} {
    flow_fail "$divided_clock delay stage: still [format %.1f [expr {[clock_mean clk_core] - [clock_mean $divided_clock]}]] ps early after 12 buffers"
    break
  }
  set net [get_nets -of_objects [get_pins $mux_cell/Y]]
  insert_buffer -buffer_cell $delay_cell -net $net -location $location \
    -buffer_name ${divided_clock}_delay_$stages -net_name ${divided_clock}_delay_net_$stages
  estimate_parasitics -placement
}
puts [format "clock: %d delay buffers at the $divided_clock root, clk_core mean %.1f ps, $divided_clock mean %.1f ps" \
  [expr {min($stages, 12)}] [clock_mean clk_core] [clock_mean $divided_clock]]
