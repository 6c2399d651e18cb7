source [file dirname [info script]]/lib.tcl
source $flow_dir/corners.tcl
set corners {slow}
load_timed_stage route
source $flow_dir/parasitics.tcl
read_layout_parasitics route
write_summary eco_setup_unrepaired

# Slow-corner setup on the extracted layout, by threshold-voltage swaps only: every cell on the
# worst path to each failing endpoint goes to SLVT, round by round until no failing path has a
# cell left to swap. The kit's flavours share footprint and pins, so the routed wires stay as they
# are. repair_timing's own swap crashed here (in the global router's callback on swapMaster).
# Cells are found through the timer's own objects, so names with brackets are found too. Until
# r33 the loop took one path a round and ended at the first path with nothing left to swap.
set setup_margin 5
set swaps 0
set paths_seen 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  if {![llength $paths]} break
  incr paths_seen [llength $paths]
  set changed 0
  foreach path $paths {
    # the path's pins run from the endpoint back to the clock source; the data part ends at the
    # launching register's clock pin
    foreach pin [[$path path] pins] {
      if {[string match */CLK [get_full_name $pin]]} break
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} continue
      set inst [sta::sta_to_db_inst [lindex $cell 0]]
      if {$inst eq "NULL" || $inst eq ""} continue
      incr changed [swap_vt $inst {[LR]} SL]
    }
  }
  if {!$changed} break
  incr swaps $changed
}
puts "eco: $swaps cells swapped to SLVT in $round rounds over $paths_seen failing paths"

# Drivers of nets whose slew comes within 40 ps of the limit at SS go to SLVT too, since the same
# nets read about 7% more slew at FF. On r12 a leaf of the scan enable's tree reached 0.357 ns at
# FF against 0.32 ns.
# in the constraints' unit, ps
set slew_limit 280
set drivers {}
foreach name [slew_violators $slew_limit] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {![llength $net]} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set swapped 0
foreach name [dict keys $drivers] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} continue
  incr swapped [swap_vt $inst {[LR]} SL]
}
puts "eco: [dict size $drivers] drivers of nets above $slew_limit ps of slew, $swapped swapped to SLVT"
if {[dict size $drivers] > 1000} { flow_fail "[dict size $drivers] nets near the slew limit: the limit is set wrongly" }
write_summary eco_setup

save_stage eco_setup
flow_finish
