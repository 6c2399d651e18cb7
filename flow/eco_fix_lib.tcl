# Procedures of the top's last ECO stages (eco_fix_slew, eco_fix_setup, eco_fix_shift, eco_fix),
# which repair on the routed layout after the threshold-voltage swaps of eco_setup, eco_hold and
# eco_slew. Each stage edits the netlist, legalizes what it added or resized with every other cell
# locked, takes the wires away from each net that it changed, and routes those nets globally and
# in detail before it saves (eco_fix_finish). The first stage also routes again the nets of the
# route stage's markers.
source [file dirname [info script]]/lib.tcl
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

# lines of a router report, none when the route left no report
proc eco_fix_report_lines {report} {
  if {![file exists $report]} { return {} }
  set in [open $report]
  set lines [split [read $in] \n]
  close $in
  return $lines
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
  set lines [eco_fix_report_lines $report]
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
# With scan_enable 0 only the scan-enable nets that the stage changed are routed again, and a
# DRT-1231 stop is left to the router's restart (eco_fix_detailed_route).
proc eco_fix_finish {stage snapshot {extra {}} {moved {}} {scan_enable 1}} {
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
  set scan_enable [if {$scan_enable} { eco_fix_scan_enable_nets } else { list }]
  puts "eco_fix: [eco_fix_free_wires $snapshot [concat $extra $scan_enable]] nets lose their wires, [llength $scan_enable] of them scan-enable nets routed whole"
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

# The timing pin of a database pin. The database keeps bus bits escaped, as get_pins takes them, so
# the name is tried as it is first; escaped again, r46's clock repeaters found no load pins (STA-0363)
# and two of the four were never made.
proc eco_fix_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_pins -quiet [string map [list {[} {\[} {]} {\]}] $name]] }
  if {![llength $pin]} { error "eco_fix: no timing pin for $name" }
  return $pin
}

# {net worst-slew} of the signal nets with a pin over limit (ps) at any corner of the session
proc eco_fix_slew_nets {limit} {
  global corners
  set_max_transition $limit [current_design]
  set nets {}
  foreach corner $corners {
    set text [capture { report_check_types -max_slew -violators -corner $corner }]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name slew]} continue
      set pin [get_pins -quiet $name]
      if {![llength $pin]} { set pin [get_pins -quiet [string map [list {[} {\[} {]} {\]}] $name]] }
      if {![llength $pin]} { puts "eco_fix: slew at $name, not a pin, left"; continue }
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      set net_name [get_full_name $net]
      set db_net [eco_fix_find [ord::get_db_block] Net $net_name]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
      if {![dict exists $nets $net_name] || [dict get $nets $net_name] < $slew} { dict set nets $net_name $slew }
    }
  }
  return $nets
}

# Splits at a macro's corner: for each router marker between a net and a macro, the loads of the
# net on the far side of the macro corner nearest the marker (seen from the net's driver) get a
# BUFx4 just outside that corner. Returns the count of buffers.
proc eco_fix_marker_splits {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines [eco_fix_report_lines $report]
  set splits 0
  set done {}
  set macros {}
  set nets {}
  foreach line $lines {
    if {[string match "violation type:*" $line]} { set macros {}; set nets {}; continue }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^inst:(.+)$} $source -> name]} {
          set inst [eco_fix_find $block Inst $name]
          if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { lappend macros $inst }
        } elseif {[regexp {^net:(.+)$} $source -> name]} {
          set net [eco_fix_find $block Net $name]
          if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
        }
      }
      continue
    }
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> bx1 by1 bx2 by2]} continue
    set cx [expr {round(($bx1 + $bx2) / 2.0 * $dbu)}]
    set cy [expr {round(($by1 + $by2) / 2.0 * $dbu)}]
    foreach macro $macros {
      set box [$macro getBBox]
      set edges [list \
        [list [expr {abs($cx - [$box xMin])}] west] [list [expr {abs($cx - [$box xMax])}] east] \
        [list [expr {abs($cy - [$box yMin])}] south] [list [expr {abs($cy - [$box yMax])}] north]]
      set edge [lindex [lsort -integer -index 0 $edges] 0 1]
      # the corner nearest the marker along that edge, and the line through it across the edge
      if {$edge in {west east}} {
        set corner_x [expr {$edge eq "west" ? [$box xMin] : [$box xMax]}]
        set corner_y [expr {abs($cy - [$box yMin]) < abs($cy - [$box yMax]) ? [$box yMin] : [$box yMax]}]
        set axis 1
        set line_at $corner_y
      } else {
        set corner_y [expr {$edge eq "south" ? [$box yMin] : [$box yMax]}]
        set corner_x [expr {abs($cx - [$box xMin]) < abs($cx - [$box xMax]) ? [$box xMin] : [$box xMax]}]
        set axis 0
        set line_at $corner_x
      }
      foreach net $nets {
        if {[dict exists $done [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_side [expr {[lindex [$driver getAvgXY] [expr {$axis + 1}]] < $line_at}]
        set loads {}
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[expr {[lindex [$iterm getAvgXY] [expr {$axis + 1}]] < $line_at}] != $driver_side} { lappend loads [eco_fix_pin $iterm] }
        }
        if {![llength $loads]} {
          puts "eco_fix: marker on [$net getName] at [$macro getName]'s $edge edge: no load beyond the corner"
          continue
        }
        set x [expr {($corner_x + ($corner_x == [$box xMin] ? -2.6 : 2.6) * $dbu) / double($dbu)}]
        set y [expr {($corner_y + ($corner_y == [$box yMin] ? -1.35 : 1.35) * $dbu) / double($dbu)}]
        insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] -load_pins $loads -location [list $x $y] \
          -buffer_name eco_corner_$splits -net_name eco_corner_net_$splits
        puts [format "eco_fix: marker on %s at %s's %s edge: %d loads beyond the corner driven by a BUFx4 at (%.2f, %.2f) um" \
          [$net getName] [$macro getName] $edge [llength $loads] $x $y]
        dict set done [$net getName] 1
        incr splits
      }
    }
  }
  return $splits
}

# scan_clk's trunk (design review DR-27). The placement's repair left scan_clk to the four partition
# pins and the clk_h mux as a chain of BUFx2 to BUFx16f buffers along the channel, each driving
# 100 um or more, and on r46 the pins took scan_clk at 66, 114, 246 and 271 ps at FF. Those buffers
# go, and scan_clk is built as clk_core's partition trunk (flow/letaba_decap/clock.tcl): from the
# port buffer along the channel to its centre over the four pins, a balanced split to the pairs and
# the pins, a BUFx16f at most every 80 um, so that each pin is the same wire and the same buffers
# away from the port, with a branch from the centre across the SRAM row to the mux. The rows
# 3.5 um above the pins keep it off clk_core's trunk. Returns the count of cells made.
proc eco_fix_trunk_stage {from_net x y name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}
proc eco_fix_trunk_run {from x0 x1 y step countvar} {
  upvar $countvar count
  set stages [expr {max(1, int(ceil(abs($x1 - $x0) / $step)))}]
  set net $from
  for {set i 1} {$i <= $stages} {incr i} {
    set net [eco_fix_trunk_stage $net [expr {$x0 + ($x1 - $x0) * $i / double($stages)}] $y scan_clk_trunk_$count]
    incr count
  }
  return $net
}
proc eco_fix_scan_clk_trunk {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm scan_clk] getNet]
  set port_loads [$port_net getITerms]
  if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "scan_clk trunk: the scan_clk port does not drive one buffer"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set root_net [[$port_buffer findITerm Y] getNet]
  # the buffers between the port buffer and the sinks
  set sinks {}
  set old_cells {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend old_cells $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  set partition_pins {}
  set mux_pin ""
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "letaba_port"} { lappend partition_pins $iterm; continue }
    if {[$inst getName] eq "u_clock_reset.u_clk_h_mux.u_cell" && [[$iterm getMTerm] getName] eq "B1"} { set mux_pin $iterm; continue }
    error "scan_clk trunk: unexpected sink [$inst getName]/[[$iterm getMTerm] getName]"
  }
  if {[llength $partition_pins] != 4 || $mux_pin eq ""} { error "scan_clk trunk: [llength $partition_pins] partition pins and mux '$mux_pin'" }
  foreach iterm $sinks { $iterm disconnect }
  foreach inst $old_cells {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $root_net} { odb::dbNet_destroy $net }
  }
  puts "eco_fix: scan_clk trunk: [llength $old_cells] buffers of the placement's repair taken out"
  # the trunk
  set pins_x {}
  foreach iterm $partition_pins { lassign [$iterm getAvgXY] ok px py; lappend pins_x $px }
  set pin_y [lindex [[lindex $partition_pins 0] getAvgXY] 2]
  set trunk_y [expr {$pin_y + round(3.5 * $dbu)}]
  set sorted [lsort -integer $pins_x]
  set centre [expr {([tcl::mathop::+ {*}$sorted]) / 4.0}]
  set west_mid [expr {([lindex $sorted 0] + [lindex $sorted 1]) / 2.0}]
  set east_mid [expr {([lindex $sorted 2] + [lindex $sorted 3]) / 2.0}]
  set count 0
  set step [expr {80.0 * $dbu}]
  set start_x [lindex [$port_buffer getLocation] 0]
  set centre_net [eco_fix_trunk_run $root_net $start_x $centre $trunk_y $step count]
  set west_net [eco_fix_trunk_run $centre_net $centre $west_mid $trunk_y $step count]
  set east_net [eco_fix_trunk_run $centre_net $centre $east_mid $trunk_y $step count]
  foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] ok px py
    set net [eco_fix_trunk_stage [expr {$px < $centre ? $west_net : $east_net}] $px [expr {$py + round(1.5 * $dbu)}] scan_clk_trunk_$count]
    incr count
    $iterm connect $net
  }
  # the mux branch: a stage in the channel below the mux and one beside it
  lassign [$mux_pin getAvgXY] ok mx my
  set net [eco_fix_trunk_stage $centre_net $mx $trunk_y scan_clk_trunk_$count]
  incr count
  set net [eco_fix_trunk_stage $net [expr {$mx - round(2.0 * $dbu)}] $my scan_clk_trunk_$count]
  incr count
  $mux_pin connect $net
  puts [format "eco_fix: scan_clk trunk of %d buffers, centre at %.1f um, pairs at %.1f and %.1f um" $count \
    [expr {$centre / $dbu}] [expr {$west_mid / $dbu}] [expr {$east_mid / $dbu}]]
  return $count
}
