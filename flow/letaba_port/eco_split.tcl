# The partition's last ECO stage: signal nets whose slew stays near the kit's 320 ps limit after the
# threshold-voltage swaps of eco_slew have their loads split behind new buffers, and the nets
# that changed are routed again, globally and in detail (eco_fix_finish in flow/eco_fix_lib.tcl).
# r52's sign-off found scan-enable pins of u_gcm_sequencer over 320 ps at every corner (up to
# 336.9 ps at SS and 364.8 ps at FF), all on one leaf net of 92 flip-flops and 3 buffers behind a
# BUFx24 in SLVT: the buffer's output read 37.6 ps, so the slew is the routed wire's resistance
# into 98 fF of pins, which no larger driver shortens.
source [file dirname [info script]]/../eco_fix_lib.tcl
set corners {slow typical fast}
eco_fix_load eco_slew func
write_summary eco_split_unrepaired
# the first ECO stage of the chain starts the list of DRT-1231 pins afresh (eco_fix_finish)
file delete -force $build_dir/reports/drt1231_pins.txt
set snapshot [eco_fix_snapshot]
global_route -start_incremental
set block [ord::get_db_block]

# A net over the target at any corner has its loads cut into groups of at most max_group, each the
# half of its group's box along the box's longer side. The group that holds the load nearest the
# driver stays on it; each other group gets a BUFx6f at its centre, fed from the net, so that the
# net's own load falls and the net before it keeps its load. (r53's first attempt fed copies of
# the driver from the driver's input instead, and that net, which gained three BUFx24 inputs and
# 18 um of wire, read 323 ps at SS.) A net that this cannot split is a miss.
set slew_target 270
set max_group 32
set split_buffer [lindex [get_lib_cells */BUFx6f_ASAP7_75t_SL] 0]

proc eco_split_groups {entries max_group} {
  if {[llength $entries] <= $max_group} { return [list $entries] }
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_split_groups [lrange $sorted 0 $half-1] $max_group] [eco_split_groups [lrange $sorted $half end] $max_group]]
}

set over [eco_fix_slew_nets $slew_target]
puts "eco_split: [dict size $over] signal nets over $slew_target ps at SS, TT or FF"
set buffers 0
set missed 0
set dbu [$block getDbUnitsPerMicron]
dict for {net_name slew} $over {
  set net [eco_fix_find $block Net $net_name]
  set driver [$net getFirstOutput]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {$driver eq "NULL" || [llength $loads] <= $max_group} {
    puts [format "FLOW-MISS: eco_split: slew %.1f ps on %s (%d loads) is not a driven net of more than %d loads, left" $slew $net_name [llength $loads] $max_group]
    incr missed
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  set entries {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend entries [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
  }
  set nearest [lindex [lsort -integer -index 3 $entries] 0 0]
  set groups [eco_split_groups $entries $max_group]
  foreach group $groups {
    if {[lsearch -exact [lmap entry $group { lindex $entry 0 }] $nearest] >= 0} continue
    set sx 0
    set sy 0
    foreach entry $group { set sx [expr {$sx + [lindex $entry 1]}]; set sy [expr {$sy + [lindex $entry 2]}] }
    set x [expr {$sx / double([llength $group]) / $dbu}]
    set y [expr {$sy / double([llength $group]) / $dbu}]
    # named here, since the command crashes when it has to make up a name
    insert_buffer -buffer_cell $split_buffer -load_pins [lmap entry $group { eco_fix_pin [lindex $entry 0] }] \
      -location [list $x $y] -buffer_name eco_split_$buffers -net_name eco_split_net_$buffers
    if {[[[lindex $group 0 0] getNet] getName] eq $net_name} { flow_fail "eco_split: the buffer for $net_name was not made" }
    incr buffers
  }
  puts [format "eco_split: slew %.1f ps on %s: its %d loads in %d groups, %d of them behind a BUFx6f" \
    $slew $net_name [llength $loads] [llength $groups] [expr {[llength $groups] - 1}]]
}
puts "eco_split: $buffers buffers, $missed nets left"
set moved [eco_fix_legalize $snapshot]
puts "eco_split: [llength $moved] cells added or resized"
eco_fix_finish eco_split $snapshot {} $moved 0
