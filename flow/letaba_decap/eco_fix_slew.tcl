# Clock slew and the route stage's markers on the routed layout that the SLVT swaps of eco_slew
# left. r44's sign-off found 5 clock pins over 60 ps at TT, up to 79.4 ps. Slew does not depend on
# clock latency, so the three corners share this session (as in eco_slew).
source [file dirname [info script]]/../eco_fix_lib.tcl
set corners {slow typical fast}
eco_fix_load eco_slew func
write_summary eco_fix_slew_unrepaired
# the first ECO stage of the chain starts the list of DRT-1231 pins afresh (eco_fix_finish)
file delete -force $build_dir/reports/drt1231_pins.txt
set snapshot [eco_fix_snapshot]
global_route -start_incremental

# Signal nets are left to the repair before routing. On r46's first attempt this stage's
# repair_design put 27 buffers into 65 nets, and its detailed route stalled at 1,179 violations
# after 12 iterations, most on M2 and M3 beside the SRAM row's south-west corner.

# Clock pins above 57 ps at TT: the driving clock buffer or clock gate first goes up one size in
# its flavour.
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24 ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set_max_transition 57 [current_design]
set text [capture { report_check_types -max_slew -violators -corner typical }]
set resized 0
foreach line [split $text \n] {
  if {![regexp {^(\S+/CLK)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
  if {[string first {\[} $name] < 0} { set name [string map [list {[} {\[} {]} {\]}] $name] }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {![llength $net]} { puts "eco_fix: clock pin $name not found"; continue }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^((?:BUF|ICG)x\w+)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
      puts "eco_fix: clock pin $name is driven by $master, not resized"
      continue
    }
    set at [lsearch -exact $sizes $size]
    if {$at < 0 || [lindex $sizes $at+1] eq "" || [string range [lindex $sizes $at+1] 0 2] ne [string range $size 0 2]} { puts "eco_fix: clock pin $name: no larger buffer than $master"; continue }
    set next [[ord::get_db] findMaster [lindex $sizes [expr {$at + 1}]]_ASAP7_75t_$flavour]
    if {$next eq "NULL"} { puts "eco_fix: clock pin $name: no larger buffer than $master"; continue }
    puts "eco_fix: clock pin $name, [$inst getName] from $master to [$next getName]"
    $inst swapMaster $next
    incr resized
  }
}
puts "eco_fix: $resized clock buffers resized"

# Clock pins still above 57 ps at TT: on r44 they sat 75 to 110 um from their leaf buffer, which
# was a BUFx16f or BUFx24 already (leaf nets of 2 to 19 sinks spanning up to 110 um). Each such
# leaf net gets a repeater halfway between its driver and those pins, driving them and the sinks
# within 15 um of them. Halving the wire takes less from the slew than the repeater adds to the
# arrival, and the hold and setup stages after this one repair what the arrival moves.
set text [capture { report_check_types -max_slew -violators -corner typical }]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far {}
foreach line [split $text \n] {
  if {![regexp {^(\S+/CLK)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
  if {[string first {\[} $name] < 0} { set name [string map [list {[} {\[} {]} {\]}] $name] }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { puts "eco_fix: clock pin $name not found"; continue }
  dict lappend far [get_full_name [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
}
set repeaters 0
dict for {net_name iterms} $far {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq ""} { puts "eco_fix: clock net $net_name has no driving cell, left"; continue }
  if {![regexp {_ASAP7_75t_(\w+)$} [[[$driver getInst] getMaster] getName] -> flavour]} { set flavour SL }
  set points {}
  foreach iterm $iterms { lassign [$iterm getAvgXY] ok x y; lappend points [list $x $y] }
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    set near 0
    foreach point $points {
      if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= 15 * $dbu} { set near 1; break }
    }
    if {!$near} continue
    lappend loads [eco_fix_pin $iterm]
    lappend xs $x
    lappend ys $y
  }
  lassign [$driver getAvgXY] ok dx dy
  set lx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set ly [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set x [expr {($dx + $lx) / 2.0 / $dbu}]
  set y [expr {($dy + $ly) / 2.0 / $dbu}]
  set cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_$flavour] 0]
  insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] -buffer_name eco_clk_$repeaters -net_name eco_clk_net_$repeaters
  set moved_pin [sta::sta_to_db_pin [lindex $loads 0]]
  if {[[$moved_pin getNet] getName] eq $net_name} { flow_fail "clock repeater for $net_name was not made" }
  puts [format "eco_fix: clock net %s: repeater BUFx12f_ASAP7_75t_%s at (%.2f, %.2f) um for %d of its %d sinks" $net_name $flavour $x $y [llength $loads] [expr {[llength [$net getITerms]] + [llength $loads] - 1}]]
  incr repeaters
}
puts "eco_fix: $repeaters clock repeaters"

# Signal slew, 10% under sign-off's 320 ps at every corner. r46's sign-off found 39, 25 and 53 pins
# over it at SS, TT and FF: single loads 75 to 100 um from the BUFx2 to BUFx4f that the placement's
# repair left at one end of the SRAM row's bus runs, and scan-enable nets of 58 loads on a BUFx24.
# A trial on r46's layout (sizing alone, wires as extracted) took the worst from 422 to 367 ps with
# a BUFx12f: the runs over the SRAMs are mostly wire, which a larger driver does not shorten.
# So, in order: a buffer driver goes up two sizes a round (to BUFx16f at most, three rounds); a
# net that a logic cell or register drives gets a BUFx6f beside its driver; a net of more than 20
# loads on the largest buffer is split, its farther half driven by a copy of its driver fed from
# the same input and placed among them; and any net still over the target gets twice the width
# and spacing on M4 to M7 (a non-default rule), which halves the resistance of the runs over
# the SRAMs, whose obstructions reach M4.
set slew_target 290
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
set before [eco_fix_slew_nets 320]
puts "eco_fix: [dict size $before] signal nets over 320 ps before this stage"
set sized 0
for {set round 0} {$round < 3} {incr round} {
  set over [eco_fix_slew_nets $slew_target]
  set changed 0
  dict for {net_name slew} $over {
    set driver [[eco_fix_find $block Net $net_name] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
    set at [lsearch -exact $buffer_sizes $size]
    if {$at < 0 || $at + 1 >= [llength $buffer_sizes]} continue
    set next [[ord::get_db] findMaster [lindex $buffer_sizes [expr {min($at + 2, [llength $buffer_sizes] - 1)}]]_ASAP7_75t_$flavour]
    if {$next eq "NULL"} continue
    puts [format "eco_fix: slew %.1f ps on %s, %s from %s to %s" $slew $net_name [$inst getName] [[$inst getMaster] getName] [$next getName]]
    $inst swapMaster $next
    incr changed
  }
  incr sized $changed
  if {!$changed} break
}
puts "eco_fix: $sized signal buffers sized up"

set over [eco_fix_slew_nets $slew_target]
set split 0
set ndr_nets {}
set gate_buffers 0
dict for {net_name slew} $over {
  set net [eco_fix_find $block Net $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { lappend ndr_nets $net; continue }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[$master isBlock]} { lappend ndr_nets $net; continue }
  if {![string match BUF* [$master getName]]} {
    lassign [$driver getAvgXY] ok dx dy
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_SL] 0] -load_pins [lmap iterm $loads { eco_fix_pin $iterm }] \
      -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] -buffer_name eco_slew_$gate_buffers -net_name eco_slew_net_$gate_buffers
    puts [format "eco_fix: slew %.1f ps on %s, driven by %s: a BUFx6f beside it" $slew $net_name [$master getName]]
    incr gate_buffers
    continue
  }
  if {[llength $loads] > 20} {
    lassign [$driver getAvgXY] ok dx dy
    set ranked {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    set far [lrange [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
    set copy [odb::dbInst_create $block $master eco_slew_split_$split]
    set copy_net [odb::dbNet_create $block eco_slew_split_net_$split]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set sx 0
    set sy 0
    foreach entry $far {
      lassign $entry distance iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    $copy setLocation [expr {round($sx / [llength $far])}] [expr {round($sy / [llength $far])}]
    $copy setPlacementStatus PLACED
    puts [format "eco_fix: slew %.1f ps on %s: %d of its %d loads moved to a copy of %s (%s)" $slew $net_name [llength $far] [llength $loads] [$inst getName] [$master getName]]
    incr split
    continue
  }
  lappend ndr_nets $net
}
puts "eco_fix: $gate_buffers buffers after logic drivers, $split nets split"
if {[llength $ndr_nets]} {
  set widths {}
  set spacings {}
  foreach name {M4 M5 M6 M7} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
  create_ndr -name eco_slew_2w2s -width $widths -spacing $spacings
  set rule [$block findNonDefaultRule eco_slew_2w2s]
  if {$rule eq "NULL"} { error "eco_fix: the non-default rule eco_slew_2w2s was not made" }
  foreach net $ndr_nets {
    $net setNonDefaultRule $rule
    puts "eco_fix: [$net getName] routed at twice the width and spacing on M4 to M7"
  }
}
puts "eco_fix: [llength $ndr_nets] nets on the wide rule"
set ndr_names [lmap net $ndr_nets { $net getName }]
estimate_parasitics -placement
set after [eco_fix_slew_nets 320]
puts "eco_fix: [dict size $after] signal nets over 320 ps before routing (placement estimate for the changed nets)"

# The route stage's markers. A marker between a net and a macro, where the net turns round the
# macro's corner, is taken away by splitting the net at that corner: the loads beyond the corner
# get a BUFx4 just outside it, and the net no longer runs along the edge. r46 kept its one marker
# (_13562_ round u_context_ram0's south-west corner) however the edge was blocked, while a trial
# that split the net there routed clean in 2 iterations. A marker whose net has no load beyond the
# nearest corner gets the blockage strips along the edge as before.
lassign [eco_fix_marker_nets $build_dir/reports/route_drc.rpt] route_markers marker_nets
puts "eco_fix: $route_markers markers after the route stage, on nets [join $marker_nets {, }]"
set corner_splits [eco_fix_marker_splits $build_dir/reports/route_drc.rpt]
if {$corner_splits == 0 && $route_markers} {
  puts "eco_fix: [eco_fix_marker_blockages $build_dir/reports/route_drc.rpt] routing blockages along macro edges"
}
set moved [eco_fix_legalize $snapshot]
puts "eco_fix: [llength $moved] cells added or resized"
eco_fix_finish eco_fix_slew $snapshot [concat $marker_nets $ndr_names] $moved
