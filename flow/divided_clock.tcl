set mux_cell $divided_mux.u_cell
set delay_cell BUFx2_ASAP7_75t_R
set balance_corner slow
set balance_tolerance 8.0
set block [ord::get_db_block]

proc clock_mean {clock} {
  global balance_corner
  set times {}
  dict for {pin by_corner} [dict get [::clock_arrival::latencies] $clock] {
    lappend times [dict get $by_corner $balance_corner]
  }
  return [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The tree builder balances the divider's flop with the other clk_core sinks, which puts the
# divided clock a clock-to-output and a mux after the clk_core registers it meets. The flop,
# found back from the mux through its output inverter, is hung on the clk_core port net instead.
set pin [get_pins $mux_cell/A1]
set divider {}
set between {}
for {set depth 0} {$depth < 4 && $divider eq ""} {incr depth} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
  if {[llength $clock_pin]} { set divider $clock_pin; break }
  set pin [get_pins -of_objects $cell -filter "direction == input"]
  lappend between $cell
  if {[llength $pin] != 1} { error "$divided_clock divider: [get_full_name $cell] is not a buffer or an inverter" }
}
if {$divider eq ""} { error "$divided_clock divider: no flop within four cells of the mux" }
set root_net [[$block findBTerm clk_core] getNet]
set divider_iterm [$block findITerm [get_full_name $divider]]
$divider_iterm disconnect
$divider_iterm connect $root_net
# The synthesised INVx1 between divider and mux drives a long wire at 180 ps of slew, which
# costs about 100 ps at the slow corner. Every cell between them is made strong.
foreach cell $between {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match INV* $master]} { replace_cell $cell INVx6_ASAP7_75t_L }
  if {[string match BUF* $master]} { replace_cell $cell BUFx6f_ASAP7_75t_L }
}
replace_cell [get_cells $mux_cell] AO22x2_ASAP7_75t_L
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
