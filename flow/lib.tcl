set flow_dir [file normalize [file dirname [info script]]]
set kit_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set kit_dir $::env(PLATFORM_DIR) }
set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
source $flow_dir/$level/setup.tcl
if {![info exists placement_padding]} { set placement_padding 1 }

set vt_tag {LVT L RVT R SLVT SL}
set corner_tag {slow SS typical TT fast FF}

proc kit_liberty {corner vts} {
  global kit_dir corner_tag
  set c [dict get $corner_tag $corner]
  set files {}
  foreach vt $vts {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $c]
    }
  }
  return $files
}

proc kit_lef {} {
  global kit_dir vt_tag vt_all macro_masters
  set files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_all { lappend files $kit_dir/lef/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef }
  foreach master $macro_masters { lappend files [macro_view $master lef] }
  return $files
}

proc macro_view {master kind {corner slow}} {
  global kit_dir build_dir
  if {$master eq "letaba_port"} {
    set dir [file normalize $build_dir/../letaba_port]
    if {$kind eq "lef"} { return $dir/letaba_port.lef }
    return $dir/letaba_port_$corner.lib
  }
  # fakeram views have a typical view only, derated in the constraints
  if {$kind eq "lef"} { return $kit_dir/lef/$master.lef }
  return $kit_dir/lib/NLDM/$master.lib
}

proc read_kit {{corner slow}} {
  global vt_all macro_masters
  foreach lef [kit_lef] { read_lef $lef }
  read_kit_liberty $corner
}

proc read_kit_liberty {corner} {
  global vt_all macro_masters kit_dir
  source $kit_dir/liberty_suppressions.tcl
  foreach lib [kit_liberty $corner $vt_all] { read_liberty $lib }
  foreach master $macro_masters { read_liberty [macro_view $master lib $corner] }
}

proc apply_dont_use {} {
  global dont_use
  foreach pattern $dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} { set_dont_use $cells }
  }
}

proc load_stage {stage {corner slow}} {
  global build_dir
  read_kit_liberty $corner
  read_db $build_dir/$stage.odb
  apply_dont_use
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

# the SDC picks its mode from SIGNOFF_MODE, as sign-off sets it
proc read_constraints {{mode func}} {
  global sdc_file
  set ::env(SIGNOFF_MODE) $mode
  set text [capture { read_sdc $sdc_file }]
  set misses {}
  foreach line [split $text \n] {
    puts $line
    if {[regexp {STA-\d+.*(not found|matches nothing|no matches)} $line]} { lappend misses $line }
  }
  if {[llength $misses]} {
    flow_fail "[llength $misses] constraint(s) in $sdc_file match nothing in mode $mode"
  }
}

proc legalizer_padding {} {
  global placement_padding
  set_placement_padding -global -left $placement_padding -right $placement_padding
}

# A partition keeps a quarter of every layer's tracks free for detailed routing. The top's buses
# cross the die only in the channel, the north strip and over the SRAM row, which the track count
# of the specification fills to 93% at the busiest cut, so above M3 the top keeps 5% free.
proc routing_layers {} {
  global top_layer level
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  if {$level eq "letaba_decap"} {
    set_global_routing_layer_adjustment M2-M3 0.25
    set_global_routing_layer_adjustment M4-$top_layer 0.05
  } else {
    set_global_routing_layer_adjustment M2-$top_layer 0.25
  }
}

# The repair's cells legalized and the changed nets routed again, on the global route that the
# stage holds; options in args go to the end of the incremental route.
proc reroute_repairs {congestion args} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$args -congestion_report_file $congestion
}

# Fast-corner hold repair on the global route. Overflow, met only at the top, is left to the
# detailed router, whose stage fails on any violation.
proc repair_hold_on_route {stage margin congestion} {
  legalizer_padding
  repair_timing -hold -hold_margin $margin -verbose
  reroute_repairs $congestion -allow_congestion
  check_legality
  estimate_parasitics -global_routing
  write_summary $stage
}

# markers in a detailed router's violation report, none where it wrote no report
proc route_markers {report} {
  set markers 0
  if {[file exists $report]} {
    set in [open $report]
    foreach line [split [read $in] \n] { if {[string match "violation type:*" $line]} { incr markers } }
    close $in
  }
  return $markers
}

# pins over a slew limit in ps, which stays set; options in args go to the slew report
proc slew_violators {limit args} {
  set_max_transition $limit [current_design]
  set text [capture { report_check_types -max_slew -violators {*}$args }]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} { lappend pins $name }
  }
  return $pins
}

# cells and their placement status, before an ECO's edits
proc placement_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] [$inst getPlacementStatus] }
  return $before
}

proc added_cells {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend added $inst }
  }
  return $added
}

# new cells legalized while the untouched ones stay where they are
proc legalize_added {before} {
  set block [ord::get_db_block]
  dict for {name status} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {name status} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED"} { $inst setPlacementStatus PLACED }
  }
  check_legality
}

# every signal net with a driver and a load has wires
proc check_open_nets {label} {
  set open_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
  }
  puts "$label: [llength $open_nets] signal nets without wires"
  if {[llength $open_nets]} { flow_fail "[llength $open_nets] nets without wires, such as [lrange $open_nets 0 4]" }
}

proc extract_layout {} {
  global kit_dir
  # The technology LEF gives the cuts no resistance, and on short nets the vias are most of it, so
  # extraction takes the kit's via figures (kilohms in its RC script).
  set in [open $kit_dir/setRC.tcl]
  foreach line [split [read $in] \n] {
    if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> via kilohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $in

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
}

proc set_parasitics_model {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  # the stock clock estimate (51 ohm/um) is far above M5, where the tree is routed
  set_wire_rc -clock -layer M5
}

# the report text of a command run in the caller's scope; an error still stops the run
proc capture {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  if {$failed} { puts $text; return -options $options $result }
  return $text
}

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  set ::flow_failures [expr {[info exists ::flow_failures] ? $::flow_failures + 1 : 1}]
}

proc flow_finish {} {
  if {[info exists ::flow_failures] && $::flow_failures} {
    puts "FLOW-FAIL: $::flow_failures check(s) failed"
    exit 1
  }
}

proc snap {value pitch {offset 0}} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# pins along one die edge, in the given order, spread evenly between two coordinates, on the layer's tracks
proc spread_pins {pins edge from to layer} {
  set count [llength $pins]
  if {!$count} return
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach pin $pins {
    place_edge_pin $pin $edge [expr {$from + ($index + 0.5) * $step}] $layer
    incr index
  }
}

proc place_edge_pin {pin edge along layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [um [$tech_layer getWidth]]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {south north}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set along [snap $along [um $step] [um $origin]]
  switch $edge {
    south { set location [list $along [um [$die yMin]]]; set size [list $width 0.192] }
    north { set location [list $along [um [$die yMax]]]; set size [list $width 0.192] }
    west  { set location [list [um [$die xMin]] $along]; set size [list 0.192 $width] }
    east  { set location [list [um [$die xMax]] $along]; set size [list 0.192 $width] }
  }
  place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

proc unplaced_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} { lappend found $inst }
  }
  return $found
}

# one instance of a master by a regular expression on its name
proc find_macro {masters pattern} {
  set found {}
  foreach inst [instances_of $masters] {
    if {[regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "macro /$pattern/ of $masters matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# standard cells against the rows left by macros and blockages, before placement
proc check_fill {density} {
  set block [ord::get_db_block]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set cells [expr {$cells + [$master getWidth] * [$master getHeight] / 1e6}] }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * [$box dy] / 1e6}]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set rows [expr {$rows - [$box getDX] * [$box getDY] / 1e6}]
  }
  set fill [expr {$cells / $rows}]
  puts [format "floorplan: cells %.0f um2 in %.0f um2 of rows, %.1f%% (placement density %.0f%%)" $cells $rows [expr {100 * $fill}] [expr {100 * $density}]]
  if {$fill > $density - 0.05} {
    flow_fail [format "cells fill %.1f%% of the rows, too close to the placement density of %.0f%%" [expr {100 * $fill}] [expr {100 * $density}]]
  }
}

# a tie cell's net, once nothing reads it
proc release_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}

# share of a threshold flavour among the standard cells, taps left out
proc vt_share {vt} {
  global vt_tag
  set tag [dict get $vt_tag $vt]
  set total 0
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr total
    if {[string match *_ASAP7_75t_$tag [$master getName]]} { incr found }
  }
  return [expr {$total ? double($found) / $total : 0.0}]
}

# Above the limit, the flavour's cells with the most setup slack go back to LVT, the same cell
# otherwise, until the share is met.
proc limit_vt {vt limit} {
  global vt_tag
  set tag [dict get $vt_tag $vt]
  set block [ord::get_db_block]
  set total 0
  set keyed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr total
    if {![string match *_ASAP7_75t_$tag [$master getName]]} continue
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend keyed [list $slack $inst]
  }
  set excess [expr {[llength $keyed] - int(floor($limit * $total))}]
  set swapped 0
  foreach item [lsort -real -decreasing -index 0 $keyed] {
    if {$swapped >= $excess} break
    incr swapped [swap_vt [lindex $item 1] $tag L]
  }
  puts [format "vt: %s %.1f%% of %d cells, limit %.0f%%, %d swapped to LVT" $vt \
    [expr {100.0 * ([llength $keyed] - $swapped) / max($total, 1)}] $total [expr {100 * $limit}] $swapped]
}

# A cell to another threshold flavour, which keeps footprint, pins and wires: the tag that from
# matches becomes to. Returns 1 if swapped, 0 where the name does not match or the kit has no such
# cell.
proc swap_vt {inst from to} {
  if {![regsub "_ASAP7_75t_$from\$" [[$inst getMaster] getName] _ASAP7_75t_$to name]} { return 0 }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { return 0 }
  $inst swapMaster $master
  return 1
}

# The flop of a divided clock, found back from its mux through the buffers and inverters between
# them, at most four. Returns the flop's clock pin and the cells between, nearest the mux first.
proc trace_divider {mux_cell clock} {
  set pin [get_pins $mux_cell/A1]
  set divider {}
  set between {}
  for {set depth 0} {$depth < 4 && $divider eq ""} {incr depth} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pin]} { set divider $clock_pin; break }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    lappend between $cell
    if {[llength $pin] != 1} { error "$clock divider: [get_full_name $cell] is not a buffer or an inverter" }
  }
  if {$divider eq ""} { error "$clock divider: no flop within four cells of the mux" }
  return [list $divider $between]
}

# the cells between a divider and its mux made strong, and the mux
proc strengthen_divider {mux_cell between} {
  foreach cell $between {
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match INV* $master]} { replace_cell $cell INVx6_ASAP7_75t_L }
    if {[string match BUF* $master]} { replace_cell $cell BUFx6f_ASAP7_75t_L }
  }
  replace_cell [get_cells $mux_cell] AO22x2_ASAP7_75t_L
}

# mean register arrival of a clock at one corner, in ps
proc clock_mean {clock {corner slow}} {
  set times {}
  dict for {pin by_corner} [dict get [::clock_arrival::latencies] $clock] { lappend times [dict get $by_corner $corner] }
  return [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc um {dbu} { return [expr {$dbu / 1000.0}] }
