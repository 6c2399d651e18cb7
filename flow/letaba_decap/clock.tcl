# a strong buffer at the clk_core pin, so that the port drives no long wire to the tree's root
estimate_parasitics -placement
set pin_box [[lindex [[[ord::get_db_block] findBTerm clk_core] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [get_nets [[[[ord::get_db_block] findBTerm clk_core] getNet] getName]] \
  -location [list [expr {[$pin_box xMax] / 1000.0 + 2.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]] \
  -buffer_name clk_core_port_buffer -net_name clk_core_root

# Each SRAM clock pin gets a buffer of its own beside it, fed from the input of the nearest leaf
# buffer of its clock, so that it sees the registers' arrival. Hung on the leaf itself, an SRAM
# slowed that leaf by about 90 ps.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  lappend leaves $inst
}
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm old_net
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach inst $leaves {
    set input [[$inst findITerm A] getNet]
    if {![string match *$old_net* [$input getName]]} continue
    lassign [$inst getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  if {$best eq ""} { error "no $old_net leaf for [[$iterm getInst] getName]" }
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # just off the SRAM's pin edge, inside the logic column that the pin faces
  set macro [$iterm getInst]
  set box [$macro getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * 2000}] [expr {$y}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: [$macro getName]/clk by [$buffer getName] from the input of [$best getName], %.1f um away" \
    [expr {$best_distance / 1000.0}]]
  incr count
}
estimate_parasitics -placement

# The tree builder clones the mux for far registers, and a clone's output carries no clk_h
# (r14: 14 registers of merger lane 0). Those registers get a buffer of their own, fed from the
# input of the nearest clk_h buffer, and the clone is removed.
set clk_h_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_.*clk_h} [$inst getName]]} { lappend clk_h_buffers $inst }
}
foreach clone [$block getInsts] {
  if {![string match clone_*u_clk_h_mux.u_cell [$clone getName]]} continue
  set clone_net [[$clone findITerm Y] getNet]
  set loads [lmap iterm [$clone_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  set best ""
  set best_distance 1e18
  foreach inst $clk_h_buffers {
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  if {$best eq ""} { error "no clk_h buffer for the registers of [$clone getName]" }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] [$clone getName]_buffer]
  set net [odb::dbNet_create $block [$clone getName]_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $loads { $iterm disconnect; $iterm connect $net }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %d registers of %s moved to %s, fed from the input of %s, %.1f um away" \
    [llength $loads] [$clone getName] [$buffer getName] [$best getName] [expr {$best_distance / 1000.0}]]
  foreach iterm [$clone getITerms] { $iterm disconnect }
  odb::dbInst_destroy $clone
  odb::dbNet_destroy $clone_net
}

# clk_h divider
# The divider's flop, the cells up to the mux and the mux sit beside the clk_h tree's root, and
# the flop takes clk_core from the tree buffer nearby whose arrival leaves clk_h just ahead of the
# clk_core registers. Hung on the clk_core pin from where placement put it, 415 um away, the flop
# made clk_h 490 ps late (r14).
proc clock_mean {clock} {
  set times {}
  dict for {pin by_corner} [dict get [::clock_arrival::latencies] $clock] { lappend times [dict get $by_corner slow] }
  return [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]
}
set mux_cell u_clock_reset.u_clk_h_mux.u_cell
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
  if {[llength $pin] != 1} { error "clk_h divider: [get_full_name $cell] is not a buffer or an inverter" }
}
if {$divider eq ""} { error "clk_h divider: no flop within four cells of the mux" }
foreach cell $between {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match INV* $master]} { replace_cell $cell INVx6_ASAP7_75t_L }
  if {[string match BUF* $master]} { replace_cell $cell BUFx6f_ASAP7_75t_L }
}
replace_cell [get_cells $mux_cell] AO22x2_ASAP7_75t_L
# the divider's own next-state gate moves with it, and the flop is made strong: with the gate
# left where placement put it, 160 um away, the flop took 450 ps from its clock to the mux (r14)
set divider_cell [get_cells -of_objects $divider]
set next_state [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $divider_cell -filter "direction == input && is_clock == 0"]] -filter "direction == output"]]
set divider_name [get_full_name $divider]
replace_cell $divider_cell DFFHQNx2_ASAP7_75t_L
set divider [get_pins $divider_name]

set root_x 0
set root_y 0
set roots [get_pins -of_objects [get_nets -of_objects [get_pins $mux_cell/Y]] -filter "direction == input"]
foreach root $roots {
  lassign [[sta::sta_to_db_pin $root] getAvgXY] found x y
  set root_x [expr {$root_x + $x / [llength $roots]}]
  set root_y [expr {$root_y + $y / [llength $roots]}]
}
set x [expr {round($root_x)}]
foreach cell [concat $next_state [list $divider_cell] [lreverse $between] [list [get_cells $mux_cell] [get_cells u_clock_reset.u_clk_h_mux.u_select_inv]]] {
  set inst [$block findInst [get_full_name $cell]]
  $inst setLocation $x [expr {round($root_y)}]
  $inst setPlacementStatus PLACED
  set x [expr {$x + 1500}]
}

# clk_core tree buffers and their arrivals at SS
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)_.*clk_core} [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lappend taps $inst
}
set divider_iterm [$block findITerm [get_full_name $divider]]
proc hang_divider {inst} {
  global divider_iterm
  $divider_iterm disconnect
  $divider_iterm connect [[$inst findITerm Y] getNet]
  estimate_parasitics -placement
}
proc nearest_tap {taps x y {latest ""}} {
  set best ""
  set best_cost 1e18
  foreach inst $taps {
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {$latest ne "" && $arrival > $latest} continue
    lassign [$inst getLocation] tx ty
    # an early tap costs delay buffers, a far one a long wire
    set cost [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$latest ne ""} { set cost [expr {$cost + 400.0 * ($latest - $arrival)}] }
    if {$cost < $best_cost} { set best $inst; set best_cost $cost }
  }
  return $best
}
proc earliest_tap {taps} {
  set best ""
  set best_arrival 1e18
  foreach inst $taps {
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {$arrival < $best_arrival} { set best $inst; set best_arrival $arrival }
  }
  return $best
}
# the divider's own delay to the clk_h registers is read on one tap and then used to pick the next
set tap [nearest_tap $taps $root_x $root_y]
for {set round 0} {$round < 4} {incr round} {
  hang_divider $tap
  set tap_arrival [get_property [get_pins [$tap getName]/Y] arrival_max_rise]
  set late [expr {[clock_mean clk_h] - [clock_mean clk_core]}]
  puts [format "clock: clk_h divider on %s: tap %.1f ps, mux output %.1f ps, clk_h mean %.1f ps, clk_core mean %.1f ps" \
    [$tap getName] $tap_arrival [get_property [get_pins $mux_cell/Y] arrival_max_rise] [clock_mean clk_h] [clock_mean clk_core]]
  if {$late <= 0} break
  set next [nearest_tap $taps $root_x $root_y [expr {$tap_arrival - $late}]]
  if {$next eq ""} {
    set next [earliest_tap $taps]
    puts "clock: no clk_core tree buffer arrives [format %.1f $late] ps before [$tap getName], the earliest is taken"
  }
  if {$next eq $tap} break
  set tap $next
}
lassign [$tap getLocation] tx ty
puts [format "clock: clk_h divider on %s (%.1f ps, %.1f um from the clk_h root), clk_core mean %.1f ps, clk_h mean %.1f ps" \
  [$tap getName] [get_property [get_pins [$tap getName]/Y] arrival_max_rise] \
  [expr {(abs($tx - $root_x) + abs($ty - $root_y)) / 1000.0}] [clock_mean clk_core] [clock_mean clk_h]]

# delay stage at the clk_h root, while it is early
set stages 0
while {[clock_mean clk_core] - [clock_mean clk_h] > 8.0} {
  if {[incr stages] > 12} {
    flow_fail "clk_h delay stage: still [format %.1f [expr {[clock_mean clk_core] - [clock_mean clk_h]}]] ps early after 12 buffers"
    break
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_pins $mux_cell/Y]] \
    -location [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]] -buffer_name clk_h_delay_$stages -net_name clk_h_delay_net_$stages
  estimate_parasitics -placement
}
puts [format "clock: %d delay buffers at the clk_h root, clk_core mean %.1f ps, clk_h mean %.1f ps" \
  [expr {min($stages, 12)}] [clock_mean clk_core] [clock_mean clk_h]]
