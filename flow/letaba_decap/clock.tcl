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

set divided_clock clk_h
set divided_mux u_clock_reset.u_clk_h_mux
source $flow_dir/divided_clock.tcl
