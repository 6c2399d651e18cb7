source [file dirname [info script]]/lib.tcl
source $flow_dir/corners.tcl
set corners {fast}
load_corners eco
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
set_propagated_clock [all_clocks]
source $flow_dir/parasitics.tcl
read_layout_parasitics eco
write_summary eco_hold_unrepaired

# Fast-corner hold that the ECO's new route left (r13: -4.0 ps), by threshold-voltage swaps only.
# The data cells of the worst hold path go one flavour slower, path by path. The flavours share
# footprint and pins, so the routed wires stay as they are. Hold paths are short, and their
# setup slack at SS is far larger than a swap costs.
set slower {_SL _L _L _R}
set swaps 0
for {set round 0} {$round < 200} {incr round} {
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  if {$path eq "" || [get_property $path slack] >= 0} break
  # a scan hop from Q to SI has no cell between, so its launching flop is slowed instead
  set changed 0
  set pins [[$path path] pins]
  set candidates {}
  foreach pin [lrange $pins 1 end] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {[string match */CLK [get_full_name $pin]]} { lappend candidates $inst; break }
    if {![[$inst getMaster] isSequential]} { set candidates [linsert $candidates 0 $inst] }
  }
  foreach inst $candidates {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)(_SL|_L)$} $master -> base flavour]} continue
    set next [[ord::get_db] findMaster $base[dict get $slower $flavour]]
    if {$next eq "NULL"} continue
    $inst swapMaster $next
    incr changed
    break
  }
  if {!$changed} {
    puts "eco: no slower flavour left on the path to [get_full_name [lindex $pins 0]]"
    break
  }
  incr swaps
}
puts "eco: $swaps cells swapped to a slower flavour for hold in $round paths"
write_summary eco_hold

save_stage eco_hold
flow_finish
