# Slew on the routed layout that the SLVT swaps of eco_slew left: r37's sign-off found 388 pins
# over the 0.32 ns limit at SS (288 at TT, 339 at FF), worst 0.464 ns, on nets whose drivers were
# SLVT already, and one clock pin at 62.2 ps against 60 ps at TT. Slew does not depend on clock
# latency, so the three corners share this session (as in eco_slew).
source [file dirname [info script]]/eco_fix_lib.tcl
set corners {slow typical fast}
eco_fix_load eco_slew func
write_summary eco_fix_slew_unrepaired
set snapshot [eco_fix_snapshot]
global_route -start_incremental

# Signal nets: buffers and larger drivers, aimed 30 ps under the limit so that the new wires'
# extraction keeps them below it.
set_max_transition 290 [current_design]
repair_design -slew_margin 0 -cap_margin 0 -verbose

# Clock pins above 57 ps at TT: the driving clock buffer or clock gate goes up one size in its
# flavour, as the clock nets may take no new buffer without moving the tree's balance.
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

set moved [eco_fix_legalize $snapshot]
puts "eco_fix: [llength $moved] cells added or resized"
# the route stage's markers: their nets are routed again with this stage's edits
lassign [eco_fix_marker_nets $build_dir/reports/route_drc.rpt] route_markers marker_nets
puts "eco_fix: $route_markers markers after the route stage, on nets [join $marker_nets {, }]"
eco_fix_finish eco_fix_slew $snapshot $marker_nets
