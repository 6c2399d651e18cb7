# Procedures of the top's last ECO stages (eco_fix_slew, eco_fix_setup, eco_fix_shift, eco_fix),
# which repair on the routed layout after the threshold-voltage swaps of eco_setup, eco_hold and
# eco_slew. Each stage edits the netlist, legalizes what it added or resized with every other cell
# locked, takes the wires away from each net that it changed, and routes those nets globally and
# in detail before it saves (eco_fix_finish). The first stage also routes again the nets of the
# route stage's markers.
source [file dirname [info script]]/../lib.tcl
source $flow_dir/corners.tcl
source $flow_dir/parasitics.tcl

# one mode and the corners of this session, on the extracted layout of the stage before
proc eco_fix_load {from mode} {
  global corners build_dir
  load_corners $from
  set ::clock_tree_built 1
  read_constraints $mode
  set_parasitics_model
  set_propagated_clock [all_clocks]
  read_layout_parasitics $from
  # read once without a corner, the SPEF reaches only the first corner's delay calculation
  if {[llength $corners] > 1} {
    foreach corner $corners { read_spef -corner $corner $build_dir/$from.spef }
  }
  routing_layers
  if {![grt::have_routes]} { flow_fail "no global route in $from.odb" }
}

proc eco_fix_net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}

# cells with their master, place and status, and each net's pins, before the edits
proc eco_fix_snapshot {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set nets {}
  foreach net [$block getNets] { dict set nets [$net getName] [eco_fix_net_pins $net] }
  return [dict create insts $insts nets $nets]
}

# New and resized cells are legalized, each with a site clear on either side (r31: a new cell
# abutting an untouched register left its scan-enable pin without an access point, DRT-1231),
# while every other cell stays where it is.
proc eco_fix_legalize {snapshot} {
  set block [ord::get_db_block]
  set before [dict get $snapshot insts]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { lappend moved $inst; continue }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} { lappend moved $inst }
  }
  if {![llength $moved]} { return {} }
  set names {}
  foreach inst $moved { dict set names [$inst getName] 1 }
  set_placement_padding -instances [get_cells [dict keys $names]] -left 1 -right 1
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_legality
  return $moved
}

# Wires are taken away from new nets, from nets that gained or lost a pin, from the nets of every
# cell that was resized or moved, and from the nets named in extra. Returns the count.
proc eco_fix_free_wires {snapshot {extra {}}} {
  set block [ord::get_db_block]
  set before [dict get $snapshot insts]
  set pins_before [dict get $snapshot nets]
  set freed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [eco_fix_net_pins $net]} continue
    dict set freed $name $net
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set freed [$net getName] $net
    }
  }
  foreach name $extra {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set freed $name $net }
  }
  dict for {name net} $freed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return [dict size $freed]
}

# Nets of the scan flip-flops' scan-enable pins. Such a pin has one access point, and the ECO's
# detailed route stopped with DRT-1231 on it wherever it ripped up the pin's net, which had kept
# its wires (r41 and r43: the same merger and counter registers, with no cell moved beside them).
# Those nets are routed whole with every ECO, as new nets, so the router reaches their pins afresh.
proc eco_fix_scan_enable_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] 1 }
  }
  return [dict keys $nets]
}

# For each router marker between a net and a macro, a strip of routing blockage on the marker's
# layer, 0.2 um wide, along the macro's nearest edge and 3 um either side of the marker, so that
# the marker's nets are routed again at a distance from the macro's obstruction. The route stage's
# last marker on r37, r39 and r44 was an M2 spacing between a wire end and u_context_ram0's
# obstruction at its pin edge, which 9 to 15 further router iterations did not remove, and
# routing its net again in r43 moved it 10 um north. Returns the count of strips.
proc eco_fix_marker_blockages {report} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  if {![file exists $report]} { return 0 }
  set in [open $report]
  set lines [split [read $in] \n]
  close $in
  set strips 0
  set macros {}
  foreach line $lines {
    if {[string match "violation type:*" $line]} { set macros {}; continue }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set macros {}
      foreach source $sources {
        if {![regexp {^inst:(.+)$} $source -> name]} continue
        set inst [eco_fix_find $block Inst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { lappend macros $inst }
      }
      continue
    }
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $line -> bx1 by1 bx2 by2 layer_name]} continue
    if {![llength $macros]} continue
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "$report: no layer $layer_name" }
    set cx [expr {round(($bx1 + $bx2) / 2.0 * $dbu)}]
    set cy [expr {round(($by1 + $by2) / 2.0 * $dbu)}]
    set width [expr {round(0.2 * $dbu)}]
    set reach [expr {round(3.0 * $dbu)}]
    foreach inst $macros {
      set box [$inst getBBox]
      set edges [list \
        [list [expr {abs($cx - [$box xMin])}] west] [list [expr {abs($cx - [$box xMax])}] east] \
        [list [expr {abs($cy - [$box yMin])}] south] [list [expr {abs($cy - [$box yMax])}] north]]
      set edge [lindex [lsort -integer -index 0 $edges] 0 1]
      switch $edge {
        west  { set r [list [expr {[$box xMin] - $width}] [expr {max([$box yMin], $cy - $reach)}] [$box xMin] [expr {min([$box yMax], $cy + $reach)}]] }
        east  { set r [list [$box xMax] [expr {max([$box yMin], $cy - $reach)}] [expr {[$box xMax] + $width}] [expr {min([$box yMax], $cy + $reach)}]] }
        south { set r [list [expr {max([$box xMin], $cx - $reach)}] [expr {[$box yMin] - $width}] [expr {min([$box xMax], $cx + $reach)}] [$box yMin]] }
        north { set r [list [expr {max([$box xMin], $cx - $reach)}] [$box yMax] [expr {min([$box xMax], $cx + $reach)}] [expr {[$box yMax] + $width}]] }
      }
      odb::dbObstruction_create $block $layer {*}$r
      puts "eco_fix: routing blockage on $layer_name at [lmap v $r { expr {$v / double($dbu)} }] um, the $edge edge of [$inst getName]"
      incr strips
    }
  }
  return $strips
}

# A router report writes bus bits bare where the database keeps them escaped.
proc eco_fix_find {block kind name} {
  set object [$block find$kind $name]
  if {$object eq "NULL"} { set object [$block find$kind [string map [list {[} {\[} {]} {\]}] $name]] }
  return $object
}

# the nets that a router marker report names, with the count of its markers
proc eco_fix_marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set markers 0
  if {![file exists $report]} { return [list 0 {}] }
  set in [open $report]
  foreach line [split [read $in] \n] {
    if {[string match "violation type:*" $line]} { incr markers; continue }
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    # sources read as inst:NAME, net:NAME or obs:NAME
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [eco_fix_find $block Net $name]
      if {$net eq "NULL"} { error "$report: no net $name" }
      if {![$net isSpecial]} { dict set nets $name 1 }
    }
  }
  close $in
  return [list $markers [dict keys $nets]]
}

# The router's pass over the freed nets. Should it still stop with DRT-1231, a pin without an access
# point, that net's wires are taken away too and the router runs again from its first iteration, at
# most five times, the pins read from its message in this stage's log, and the stage reports a miss.
proc eco_fix_detailed_route {end_iter report log_file} {
  set block [ord::get_db_block]
  set cleared {}
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $report
    if {![catch {detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1} message]} break
    if {![string match *DRT-1231* $message] || $attempt > 5 || ![file exists $log_file]} { error $message }
    puts "FLOW-MISS: DRT-1231 stopped the detailed route (attempt $attempt)"
    set in [open $log_file]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $in]]
    close $in
    set freed 0
    foreach {line pin} $pins {
      if {[dict exists $cleared $pin]} continue
      dict set cleared $pin 1
      if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} { error "DRT-1231 pin $pin: no instance name" }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "DRT-1231 pin $pin: no instance $inst_name" }
      set net [[$inst findITerm $term_name] getNet]
      if {$net eq "NULL"} { error "DRT-1231 pin $pin: no net" }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "eco_fix: DRT-1231 on $pin, wires of [$net getName] taken away (attempt $attempt)"
      set out [open $::build_dir/reports/drt1231_pins.txt a]
      puts $out $pin
      close $out
      incr freed
    }
    if {!$freed} { error "DRT-1231 again with no new pin in $log_file: $message" }
  }
  return [lindex [eco_fix_marker_nets $report] 0]
}

# signal nets that have pins to join and no wires, and no global route to give them
proc eco_fix_open_nets {} {
  set open_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
  }
  return $open_nets
}

# The end of each eco_fix stage: wires are taken away from what the stage changed and from the nets
# named in extra, those nets get a global and a detailed route, and the stage is saved. Each stage
# routes its own edits, so that the next one reads extracted parasitics on every net; on r41, where
# only the last stage routed, the nets freed before it read no parasitics, hold at FF read 176
# misses where sign-off had found 20, and clk_h read 573.8 ps at SS against 596.3 ps routed.
proc eco_fix_finish {stage snapshot {extra {}} {moved {}}} {
  global build_dir
  # a stage that changed nothing keeps the routed layout as it is
  if {![llength $moved] && ![llength $extra]} {
    puts "eco_fix: $stage changed nothing, and routes nothing"
    set out [open $build_dir/reports/${stage}_violations.txt w]
    puts $out 0
    close $out
    save_stage $stage
    flow_finish
    return
  }
  # the nets of pins that stopped an earlier ECO route with DRT-1231 are routed again at once
  set stopped {}
  if {[file exists $build_dir/reports/drt1231_pins.txt]} {
    set in [open $build_dir/reports/drt1231_pins.txt]
    foreach pin [split [read $in] \n] {
      if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} continue
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm $term_name] getNet]
      if {$net ne "NULL"} { lappend stopped [$net getName] }
    }
    close $in
  }
  puts "eco_fix: [llength $stopped] nets of pins that stopped an earlier ECO route"
  set extra [concat $extra $stopped]
  set scan_enable [eco_fix_scan_enable_nets]
  puts "eco_fix: [eco_fix_free_wires $snapshot [concat $extra $scan_enable]] nets lose their wires, [llength $scan_enable] of them scan-enable nets"
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_$stage.rpt
  set markers [eco_fix_detailed_route 12 $build_dir/reports/${stage}_drc.rpt $build_dir/$stage.log]
  puts "eco_fix: $markers violations after detailed routing in $stage"
  set out [open $build_dir/reports/${stage}_violations.txt w]
  puts $out $markers
  close $out
  if {$markers} { puts "FLOW-MISS: $markers routing violations after $stage" }
  set open_nets [eco_fix_open_nets]
  puts "eco_fix: [llength $open_nets] signal nets without wires"
  if {[llength $open_nets]} { flow_fail "[llength $open_nets] nets without wires, such as [lrange $open_nets 0 4]" }
  save_stage $stage
  flow_finish
}
