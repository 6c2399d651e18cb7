# Hold misses mended by threshold-voltage swaps only. In each round the worst hold path to every failing endpoint gets one data cell a flavour slower
# (its launching flop where a scan hop from Q to SI has no cell between). The flavours share
# footprint and pins, so the routed wires stay as they are. Hold paths are short, and their setup
# slack at SS is far larger than a swap costs. A path with no slower flavour left is listed and
# the rest go on; until r33 the loop took one path a round and ended at the first such path.
# Options in args go to find_timing_paths (-corner fast in a session of several corners).
proc repair_hold_by_swaps {args} {
  set slower {_SL _L _L _R}
  set swaps 0
  for {set round 0} {$round < 40} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack {*}$args]
    if {![llength $paths]} break
    set changed 0
    foreach path $paths {
      set pins [[$path path] pins]
      set candidates {}
      foreach pin [lrange $pins 1 end] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {[string match */CLK [get_full_name $pin]]} { lappend candidates $inst; break }
        if {![[$inst getMaster] isSequential]} { set candidates [linsert $candidates 0 $inst] }
      }
      set done 0
      foreach inst $candidates {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t)(_SL|_L)$} $master -> base flavour]} continue
        set next [[ord::get_db] findMaster $base[dict get $slower $flavour]]
        if {$next eq "NULL"} continue
        $inst swapMaster $next
        set done 1
        break
      }
      if {$done} { incr changed }
    }
    if {!$changed} break
    incr swaps $changed
  }
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0 {*}$args] {
    puts "eco: hold still missed by [get_property $path slack] ps at [get_full_name [get_property $path endpoint]]"
  }
  puts "eco: $swaps cells swapped to a slower flavour for hold in $round rounds"
}
