# Clock slew and the route stage's markers on the routed layout that the SLVT swaps of eco_slew
# left. r44's sign-off found 5 clock pins over 60 ps at TT, up to 79.4 ps. Slew does not depend on
# clock latency, so the three corners share this session (as in eco_slew).
source [file dirname [info script]]/eco_fix_lib.tcl
set corners {slow typical fast}
eco_fix_load eco_slew func
write_summary eco_fix_slew_unrepaired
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
    lappend loads [get_pins [string map [list {[} {\[} {]} {\]}] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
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
  puts [format "eco_fix: clock net %s: repeater BUFx12f_ASAP7_75t_%s at (%.2f, %.2f) um for %d of its %d sinks" $net_name $flavour $x $y [llength $loads] [expr {[llength [$net getITerms]] + [llength $loads] - 1}]]
  incr repeaters
}
puts "eco_fix: $repeaters clock repeaters"

set moved [eco_fix_legalize $snapshot]
puts "eco_fix: [llength $moved] cells added or resized"
# the route stage's markers: their nets are routed again with this stage's edits, kept off the
# macro edge that a marker touches
lassign [eco_fix_marker_nets $build_dir/reports/route_drc.rpt] route_markers marker_nets
puts "eco_fix: $route_markers markers after the route stage, on nets [join $marker_nets {, }]"
puts "eco_fix: [eco_fix_marker_blockages $build_dir/reports/route_drc.rpt] routing blockages along macro edges"
eco_fix_finish eco_fix_slew $snapshot $marker_nets $moved
