# a strong buffer at the clk_core pin, so that the port drives no long wire to the tree's root
estimate_parasitics -placement
set pin_box [[lindex [[[ord::get_db_block] findBTerm clk_core] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [get_nets [[[[ord::get_db_block] findBTerm clk_core] getNet] getName]] \
  -location [list [expr {[$pin_box xMax] / 1000.0 + 2.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]] \
  -buffer_name clk_core_port_buffer -net_name clk_core_root

# Partition trunk: from the port buffer along the channel to its centre over the four partition
# pins, then a balanced split to the pairs and the pins, one buffer at most every 80 um, so that
# each pin is the same wire and the same buffers away from the port. On the tree builder's tree
# the pins took clk_core at 352 ps, here at 249 ps (trials of r15). The channel keeps the trunk
# straight because the clock nets are routed before the signal nets (grt_clock.tcl).
set block [ord::get_db_block]
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set pins_x {}
foreach iterm $::partition_clock_pins { lassign [$iterm getAvgXY] found px py; lappend pins_x $px }
set pin_y [lindex [[lindex $::partition_clock_pins 0] getAvgXY] 2]
set channel_y [expr {$pin_y + 5800}]
set count 0
proc trunk_stage {from_net x y} {
  global block trunk_buffer count
  set inst [odb::dbInst_create $block $trunk_buffer clk_core_trunk_$count]
  set net [odb::dbNet_create $block clk_core_trunk_net_$count]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  incr count
  return $net
}
proc trunk_run {from_net x0 x1 y step} {
  set stages [expr {max(1, int(ceil(abs($x1 - $x0) / double($step))))}]
  set net $from_net
  for {set i 1} {$i <= $stages} {incr i} {
    set net [trunk_stage $net [expr {$x0 + ($x1 - $x0) * $i / double($stages)}] $y]
  }
  return $net
}
set sorted [lsort -integer $pins_x]
set centre [expr {([tcl::mathop::+ {*}$sorted]) / 4.0}]
set west_mid [expr {([lindex $sorted 0] + [lindex $sorted 1]) / 2.0}]
set east_mid [expr {([lindex $sorted 2] + [lindex $sorted 3]) / 2.0}]
set port_buffer ""
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] { set port_buffer [$iterm getInst] }
if {$port_buffer eq ""} { error "no buffer on the clk_core port" }
set start_x [lindex [$port_buffer getLocation] 0]
set centre_net [trunk_run [[$port_buffer findITerm Y] getNet] $start_x $centre $channel_y 80000]
set west_net [trunk_run $centre_net $centre $west_mid $channel_y 80000]
set east_net [trunk_run $centre_net $centre $east_mid $channel_y 80000]
foreach iterm $::partition_clock_pins {
  lassign [$iterm getAvgXY] found px py
  set from [expr {$px < $centre ? $west_net : $east_net}]
  set net [trunk_stage $from $px [expr {$py + 1500}]]
  $iterm connect $net
}
estimate_parasitics -placement
foreach iterm $::partition_clock_pins {
  set name [[$iterm getInst] getName]/clk_core
  puts [format "clock: %s on the partition trunk at %.1f ps" $name [get_property [get_pins $name] arrival_max_rise]]
}
puts "clock: partition trunk of $count buffers"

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

# The partitions' registers take clk_core their view's insertion delay after the pin. The trunk
# and the top's tree are brought level with delay buffers of the tree builder's kind (17 ps each)
# at the start of whichever is early.
set in [open [macro_view letaba_port lib slow]]
set text [read $in]
close $in
if {![regexp {pin\("clk_core"\) \{[^\}]*?min_clock_tree_path\s*;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> view_insertion]} {
  error "no clock tree path on clk_core in the partition's slow view"
}
set partition_arrival 0
foreach iterm $::partition_clock_pins {
  set partition_arrival [expr {max($partition_arrival, [get_property [get_pins [[$iterm getInst] getName]/clk_core] arrival_max_rise])}]
}
estimate_parasitics -placement
# The partition's own tree is quicker at FF against SS (0.62) than the top's (0.73, r19), so with the
# two level at SS the top's registers came about 30 ps after the partitions' at FF. The top is
# set early at SS by the amount that splits the difference between the corners.
set in [open [macro_view letaba_port lib fast]]
set text [read $in]
close $in
if {![regexp {pin\("clk_core"\) \{[^\}]*?min_clock_tree_path\s*;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> fast_insertion]} {
  error "no clock tree path on clk_core in the partition's fast view"
}
set top_ratio 0.73
set corner_offset [expr {max(0.0, ($top_ratio * $view_insertion - $fast_insertion) / (1.0 + $top_ratio))}]
set gap [expr {[clock_mean clk_core] - $partition_arrival - $view_insertion + $corner_offset}]
puts [format "clock: top registers %.1f ps, partition pins %.1f ps plus %.1f ps inside" [clock_mean clk_core] $partition_arrival $view_insertion]
set delays [expr {int(round(abs($gap) / 17.0))}]
for {set i 0} {$i < $delays} {incr i} {
  if {$gap > 0} {
    set first [$block findInst clk_core_trunk_0]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [get_nets [[[$first findITerm A] getNet] getName]] \
      -load_pins [list [get_pins clk_core_trunk_0/A]] -buffer_name clk_core_trunk_delay_$i -net_name clk_core_trunk_delay_net_$i
  } else {
    set root [[$port_buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && ![string match clk_core_trunk* [[$iterm getInst] getName]]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [get_nets [$root getName]] -load_pins $loads \
      -buffer_name clk_core_tree_delay_$i -net_name clk_core_tree_delay_net_$i
  }
  estimate_parasitics -placement
}
estimate_parasitics -placement
set partition_arrival 0
foreach iterm $::partition_clock_pins {
  set partition_arrival [expr {max($partition_arrival, [get_property [get_pins [[$iterm getInst] getName]/clk_core] arrival_max_rise])}]
}
puts [format "clock: %d delay buffers, top registers %.1f ps, partition registers %.1f ps" $delays [clock_mean clk_core] [expr {$partition_arrival + $view_insertion}]]

# clk_h divider
# The divider's flop, the cells up to the mux and the mux sit beside the clk_h tree's root, and
# the flop takes clk_core from the tree buffer nearby whose arrival leaves clk_h just ahead of the
# clk_core registers. Hung on the clk_core pin from where placement put it, 415 um away, the flop
# made clk_h 490 ps late (r14).
set mux_cell u_clock_reset.u_clk_h_mux.u_cell
lassign [trace_divider $mux_cell clk_h] divider between
strengthen_divider $mux_cell $between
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
  if {![regexp {^((clkbuf|delaybuf)_.*clk_core|clk_core_trunk_[0-9]+)$} [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lappend taps $inst
}
set divider_iterm [$block findITerm [get_full_name $divider]]
# The divider takes its clock over a chain of repeaters, at most 60 um apart, from the tap: the
# early taps are far away, and from the earliest, 284 um off, the unbuffered wire made clk_h
# 82 ps later (trials of r15).
set divider_repeaters 0
proc hang_divider {inst} {
  global divider_iterm block divider_repeaters
  set old_net [$divider_iterm getNet]
  $divider_iterm disconnect
  # the previous chain goes
  while {$old_net ne "NULL" && [string match clk_h_divider_clock_net_* [$old_net getName]]} {
    set driver [$old_net getFirstOutput]
    set previous "NULL"
    if {$driver ne "NULL"} {
      set driver_inst [$driver getInst]
      set previous [[$driver_inst findITerm A] getNet]
      foreach iterm [$driver_inst getITerms] { $iterm disconnect }
      odb::dbInst_destroy $driver_inst
    }
    odb::dbNet_destroy $old_net
    set old_net $previous
  }
  lassign [$inst getLocation] x0 y0
  lassign [[$divider_iterm getInst] getLocation] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {int($distance / 60000)}]
  set net [[$inst findITerm Y] getNet]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  for {set i 1} {$i <= $stages} {incr i} {
    # along the horizontal leg first, then the vertical one
    set along [expr {$distance * $i / double($stages + 1)}]
    set dx [expr {abs($x1 - $x0)}]
    if {$along <= $dx} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]
    }
    set buffer [odb::dbInst_create $block $master clk_h_divider_clock_$divider_repeaters]
    set next [odb::dbNet_create $block clk_h_divider_clock_net_$divider_repeaters]
    incr divider_repeaters
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set net $next
  }
  $divider_iterm connect $net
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
set best_tap ""
set best_late 1e18
for {set round 0} {$round < 4} {incr round} {
  hang_divider $tap
  set tap_arrival [get_property [get_pins [$tap getName]/Y] arrival_max_rise]
  set late [expr {[clock_mean clk_h] - [clock_mean clk_core]}]
  puts [format "clock: clk_h divider on %s: tap %.1f ps, mux output %.1f ps, clk_h mean %.1f ps, clk_core mean %.1f ps" \
    [$tap getName] $tap_arrival [get_property [get_pins $mux_cell/Y] arrival_max_rise] [clock_mean clk_h] [clock_mean clk_core]]
  if {$late <= 0} break
  if {$late < $best_late} { set best_tap $tap; set best_late $late }
  set next [nearest_tap $taps $root_x $root_y [expr {$tap_arrival - $late}]]
  if {$next eq ""} {
    set next [earliest_tap $taps]
    puts "clock: no clk_core tree buffer arrives [format %.1f $late] ps before [$tap getName], the earliest is taken"
  }
  if {$next eq $tap} break
  set tap $next
}
# still late after the rounds: the tap that came closest
if {[clock_mean clk_h] > [clock_mean clk_core] && $best_tap ne "" && $best_tap ne $tap} {
  set tap $best_tap
  hang_divider $tap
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

