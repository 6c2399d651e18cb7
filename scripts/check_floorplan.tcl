set root [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
source $root/flow/$level/setup.tcl
set database $root/build/$level/place.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
if {![file exists $database]} { puts "FAIL: no database $database"; exit 1 }
read_db $database

set block [ord::get_db_block]
set failures 0
proc fail {message} { global failures; incr failures; puts "FAIL: $message" }
proc pass {message} { puts "ok: $message" }
proc um {dbu} { return [expr {$dbu / 1000.0}] }

# outline, as derived from the partition's utilization, and the top's widened north strip
set die [$block getDieArea]
lassign $die_size plan_w plan_h
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width - $plan_w) > 0.001 || abs($height - $plan_h) > 0.001} {
  fail "die $width x $height um, the derived outline is $plan_w x $plan_h"
} else { pass "die $width x $height um" }
if {$level eq "letaba_decap" && abs($width / $height - 2.0) > 0.3} {
  fail [format "die aspect %.2f, not about 2" [expr {$width / $height}]]
}

# utilization of the rows
set cells 0.0
set rows 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { incr unplaced }
  if {[$master getType] ne "CORE_WELLTAP"} { set cells [expr {$cells + [$master getWidth] * [$master getHeight] / 1e6}] }
}
foreach row [$block getRows] { set rows [expr {$rows + [[$row getBBox] dx] * [[$row getBBox] dy] / 1e6}] }
foreach blockage [$block getBlockages] { set rows [expr {$rows - [[$blockage getBBox] getDX] * [[$blockage getBBox] getDY] / 1e6}] }
set fill [expr {$cells / $rows}]
if {$fill > $place_density} {
  fail [format "cells fill %.1f%% of the rows, over the density target of %.0f%%" [expr {100 * $fill}] [expr {100 * $place_density}]]
} else { pass [format "cells fill %.1f%% of the rows" [expr {100 * $fill}]] }
# the partition's outline was set at 58%; a growth of more than two points needs a new outline
if {$level eq "letaba_port"} {
  set core [$block getCoreArea]
  set utilization [expr {$cells / ([$core dx] * [$core dy] / 1e6)}]
  if {abs($utilization - 0.58) > 0.02} {
    fail [format "partition utilization %.1f%%, not 58%% within 2 points (make outline)" [expr {100 * $utilization}]]
  } else { pass [format "partition utilization %.1f%%" [expr {100 * $utilization}]] }
}
if {$unplaced} { fail "$unplaced cells unplaced" }

# pin sides and layers
proc side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc layer_index {name} { return [[[ord::get_db_tech] findLayer $name] getRoutingLevel] }
if {$level eq "letaba_port"} {
  set sides {mac_* south * north}
} else {
  set sides {mac_* south fab_* north pt_in* west pt_out* east * west}
}
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set supply_layer [expr {$level eq "letaba_port" ? "M6" : "M9"}]
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} { fail "supply pin $name on [[$box getTechLayer] getName], not $supply_layer"; break }
      }
    }
    continue
  }
  if {![llength $pins]} { fail "port $name has no pin"; continue }
  foreach {pattern expected} $sides { if {[string match $pattern $name]} break }
  # the chains of u_port2 and u_port3 (scan ports 16 to 31), east of the die's centre, on the east edge
  if {$level ne "letaba_port" && [regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index] && $index >= 16 && $index <= 31} {
    set expected east
  }
  set found [side $bterm]
  if {$found ne $expected && [incr wrong] <= 10} { fail "port $name on the $found edge, not $expected" }
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[layer_index $layer] > [layer_index $top_layer]} { fail "port $name on $layer, above $top_layer" }
}
if {$wrong > 10} { fail "[expr {$wrong - 10}] more ports on the wrong edge" }
if {!$wrong} { pass "every signal port on its edge" }

# macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set expected R0
  if {[info exists sram_pairs]} {
    foreach {pair patterns} $sram_pairs {
      if {[regexp "[lindex $patterns 0]\\." $name]} { set expected MY }
    }
  }
  if {[$inst getOrient] ne $expected} { fail "macro $name is [$inst getOrient], not $expected" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
}

if {$level eq "letaba_decap"} {
  set core [$block getCoreArea]
  set partitions [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "letaba_port" ? $inst : [continue]} }]]
  set srams [lmap inst [$block getInsts] { expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  set part_bottom [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] yMin }]]
  set part_top [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] yMax }]]
  set sram_bottom [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] yMin }]]
  set sram_top [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] yMax }]]
  set strip [um [expr {$part_bottom - [$core yMin]}]]
  set channel [um [expr {$sram_bottom - $part_top}]]
  set north [um [expr {[$core yMax] - $sram_top}]]
  if {abs($strip - $port_strip) > 0.3} { fail "port strip $strip um, not $port_strip" } else { pass "port strip $strip um" }
  if {$channel > $channel_max} { fail "channel $channel um, over $channel_max" } else { pass "channel $channel um" }
  if {$north > $north_max} { fail "north strip $north um, over $north_max" } else { pass "north strip $north um" }
  if {[um [expr {$sram_top - $sram_bottom}]] != 84.0} { fail "SRAM row not one row of 84 um" }

  # the partition row abuts, and the rows beside it are blocked
  set boxes [lsort -integer -index 0 [lmap inst $partitions { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    if {[lindex $boxes $i 0] != [lindex $boxes [expr {$i - 1}] 1]} { fail "partitions do not abut" }
  }
  set part_west [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] xMin }]]
  set part_east [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] xMax }]]
  set ends [expr {($part_west > [$core xMin]) + ($part_east < [$core xMax])}]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == $part_bottom && [$box yMax] == $part_top} { incr blocked }
  }
  if {$blocked != $ends} { fail "$blocked blockages beside the partition row, not $ends" } else { pass "partition row ends blocked or absent" }

  # logic columns between facing SRAMs
  set edges [lsort -integer -index 0 [lmap inst $srams { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getOrient] }]]
  for {set i 0} {$i + 1 < [llength $edges]} {incr i} {
    lassign [lindex $edges $i] west_min west_max west_orient
    lassign [lindex $edges [expr {$i + 1}]] east_min east_max east_orient
    if {$west_orient eq "MY" && $east_orient eq "R0"} {
      set gap [um [expr {$east_min - $west_max}]]
      if {$gap < $column_rows} { fail "logic column of $gap um between SRAMs, under $column_rows" }
    }
  }

  # no cell inside an SRAM's halo
  set halo [expr {round($sram_halo * 1000) - 1}]
  set crowded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $srams {
      set keepout [$macro getBBox]
      if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
          [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} { incr crowded }
    }
  }
  if {$crowded} { fail "$crowded cells inside SRAM halos" } else { pass "SRAM halos clear" }
}

# scan chains: every scan flop on exactly one chain from a scan input to a scan output
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { dict set scan_flops [$inst getName] $inst }
  if {[string match DFFHQN* $master]} { lappend plain [$inst getName] }
}
foreach name $plain {
  set listed 0
  foreach pattern $scan_exclude { if {[string match $pattern $name]} { set listed 1 } }
  if {!$listed} { fail "plain flop $name is not on a chain and not excluded" }
}

# divider inputs
# The name list misses a register that synthesis renamed (ds1 is part_div_sync), so the data
# cone of every plain flop outside the synchronizers is walked back to flops and ports. A scan
# flop there would put chain data on a divider load.
set cone_escapes 0
foreach name $plain {
  if {[string match *.u_stage0 $name] || [string match *.u_stage1 $name]} continue
  set queue [list [[$block findInst $name] findITerm D]]
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue input]
    set net [$input getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[dict exists $visited [$driver getName]]} continue
      dict set visited [$driver getName] 1
      set master [$driver getMaster]
      if {[string match SDFH* [$master getName]]} {
        fail "scan flop [$driver getName] feeds the plain flop $name"
        incr cone_escapes
      } elseif {![string match DFFHQN* [$master getName]] && ![$master isBlock]} {
        foreach pin [$driver getITerms] { if {[$pin isInputSignal]} { lappend queue $pin } }
      }
    }
  }
}
if {!$cone_escapes} { pass "plain flops take data from ports and plain flops alone" }

# the scan enable's nets: the port's and those of the buffer tree that placement builds on it
set enable_nets [dict create [[[$block findBTerm $scan_enable] getNet] getName] 1]
set queue [list [[$block findBTerm $scan_enable] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[dict exists $enable_nets [[$output getNet] getName]]} continue
      dict set enable_nets [[$output getNet] getName] 1
      lappend queue [$output getNet]
    }
  }
}
set seen {}
set chains 0
for {set index 0} {1} {incr index} {
  set in [$block findBTerm [format $scan_in_pattern $index]]
  if {$in eq "NULL"} break
  set net [$in getNet]
  set length 0
  while {$net ne "NULL"} {
    set next ""
    # repair buffers and inverters on a chain net are followed to the next flop
    set nets [list $net]
    for {set step 0} {$step < [llength $nets] && $step < 64} {incr step} {
      foreach iterm [[lindex $nets $step] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops [$inst getName]]} { set next $inst }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] { if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] } }
        }
      }
    }
    if {$next eq ""} break
    if {[dict exists $seen [$next getName]]} { fail "[$next getName] on two chains"; break }
    dict set seen [$next getName] 1
    set enable [[$next findITerm SE] getNet]
    if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getName]]} { fail "[$next getName] SE is not on $scan_enable or its buffers" }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length} {
    incr chains
    set ends {}
    foreach end_net $nets { foreach bterm [$end_net getBTerms] { lappend ends [$bterm getName] } }
    if {![llength [lsearch -all -glob $ends scan_out*]]} { fail "chain from [$in getName] ends on no scan output" }
    puts "chain [$in getName]: $length flops to $ends"
  }
}
if {$chains != $scan_chains} { fail "$chains chains, not $scan_chains" } else { pass "$chains chains" }
set missing [expr {[dict size $scan_flops] - [dict size $seen]}]
if {$missing} { fail "$missing scan flops on no chain" } else { pass "[dict size $scan_flops] scan flops on chains" }

if {$failures} {
  puts "check_floorplan $level: $failures failure(s)"
  exit 1
}
puts "check_floorplan $level: pass"
