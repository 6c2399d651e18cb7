source [file dirname [info script]]/../lib.tcl
load_stage scan

lassign $die_size width height
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set site 0.054
set row 0.27

# partitions, R0 in a row above the port buffer strip, abutting and centred
set by_name {}
foreach inst [instances_of letaba_port] { dict set by_name [$inst getName] $inst }
set partitions [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
if {[llength $partitions] != 4} { error "[llength $partitions] partitions, not 4" }
set part_w [um [[[lindex $partitions 0] getMaster] getWidth]]
set part_h [um [[[lindex $partitions 0] getMaster] getHeight]]
set part_x0 [snap [expr {$core_x0 + ($core_x1 - $core_x0 - 4 * $part_w) / 2}] $site $core_x0]
# The partitions' M5 pins land on the top's M5 tracks only if each partition's origin is a whole
# multiple of the track pitch (0.048 um); with the site, 0.432 um (scripts/outline.tcl).
foreach value [list $part_x0 $part_w] {
  if {round($value * 1000) % 432} { error "partition origin or width $value um is off the 0.432 um grid" }
}
set part_y [expr {$core_y0 + $port_strip}]
set x $part_x0
foreach inst $partitions {
  place_fixed $inst $x $part_y R0
  set x [expr {$x + $part_w}]
}
set part_x1 $x
set part_top [expr {$part_y + $part_h}]

# rows beside the partition row are shorter than a tap pitch allows, so nothing is placed there
if {$part_x0 - $core_x0 > $site / 2} { create_blockage -region [list $core_x0 $part_y $part_x0 $part_top] }
if {$core_x1 - $part_x1 > $site / 2} { create_blockage -region [list $part_x1 $part_y $core_x1 $part_top] }

# SRAM row one channel above the partitions, the north strip above it
set sram_h 84.0
set sram_y [snap [expr {$part_top + $channel_target}] $row $core_y0]
set channel [expr {$sram_y - $part_top}]
if {round($sram_y * 1000) % 48} { error "SRAM row at $sram_y um is off the M4 tracks' 0.048 um pitch" }
set north [expr {$core_y1 - $sram_y - $sram_h}]
if {$channel > $channel_max || $north > $north_max} {
  error "channel $channel um and north strip $north um exceed $channel_max and $north_max"
}

# pairs face a shared logic column: the west SRAM mirrored so its pins (west edge in R0) face east
set column [expr {$column_rows + 2 * $sram_halo}]
set sram_masters {fakeram7_256x256 fakeram_256x128}
set pairs {}
set row_width 0
foreach {name patterns} $sram_pairs {
  lassign $patterns west_pattern east_pattern
  set west_inst [find_macro $sram_masters "${west_pattern}\\."]
  set east_inst [find_macro $sram_masters "${east_pattern}\\."]
  lappend pairs $west_inst $east_inst
  set row_width [expr {$row_width + [um [[$west_inst getMaster] getWidth]] + $column + [um [[$east_inst getMaster] getWidth]]}]
}
set x [snap [expr {$core_x0 + ($core_x1 - $core_x0 - $row_width) / 2}] $site $core_x0]
set sram_x0 $x
foreach {west_inst east_inst} $pairs {
  place_fixed $west_inst $x $sram_y MY
  set x [expr {$x + [um [[$west_inst getMaster] getWidth]] + $column}]
  place_fixed $east_inst $x $sram_y R0
  set x [expr {$x + [um [[$east_inst getMaster] getWidth]]}]
}
set sram_x1 $x

# The channel under the SRAMs is planned for wires (the specification's floorplan: the sa_req_ and
# sa_rsp_ wiring and the drops to the partition pins), and 95% of the detailed router's violations
# in r21 lay there, where r20 had placed 10,081 cells. Every other row of the channel is cut under
# each SRAM and its halo, so that the placer fills it at most half as densely as the rows beside it,
# while the clock tree's nodes and the buffers made there still find a site within one row. The
# other cures failed: a placement blockage over the channel made the global placer diverge
# (GPL-0307), and so did a partial one (-max_density 30, r25), whose area the placer counted into
# every fence; rows cut whole under the SRAMs pushed the tree's nodes away (r23), and rows kept
# only along the SRAMs' edge crowded the clock routes there (r24).
set sram_spans [lsort -real -index 0 [lmap inst $pairs {
  set box [$inst getBBox]
  list [expr {[um [$box xMin]] - $sram_halo}] [expr {[um [$box xMax]] + $sram_halo}]
}]]
# a row without the given spans, each piece on the row's own site grid
proc cut_row {block site_row spans} {
  set box [$site_row getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set site_master [$site_row getSite]
  set site_w [um [$site_master getWidth]]
  set orient [$site_row getOrient]
  set name [$site_row getName]
  set pieces {}
  set from $x0
  foreach span $spans {
    lassign $span a b
    if {$b <= $from || $a >= $x1} continue
    lappend pieces $from [expr {min($a, $x1)}]
    set from [expr {$x0 + ceil(($b - $x0) / $site_w - 1e-6) * $site_w}]
  }
  lappend pieces $from $x1
  odb::dbRow_destroy $site_row
  set index 0
  foreach {a b} $pieces {
    set sites [expr {int(floor(($b - $a) / $site_w + 1e-6))}]
    if {$sites < 1} continue
    odb::dbRow_create $block ${name}_$index $site_master [expr {round($a * 1000)}] [expr {round($y0 * 1000)}] \
      $orient HORIZONTAL $sites [$site_master getWidth]
    incr index
  }
}

set cut_rows 0
foreach site_row [$block getRows] {
  set y0 [um [[$site_row getBBox] yMin]]
  if {$y0 < $part_top - 0.001 || $y0 >= $sram_y - 0.001} continue
  # the channel's first row, along the partitions' edge, is kept
  if {round(($y0 - $part_top) / $row) % 2 == 0} continue
  cut_row $block $site_row $sram_spans
  incr cut_rows
}
puts [format "floorplan: %d of the channel's rows cut under the %d SRAMs" $cut_rows [llength $sram_spans]]

# The SRAMs' pins line the edge that faces the column, and every one of them is reached there on
# M3 and M4. Cells up to the 1 um halo left the router no room for the vias beside those pins: r37
# kept its last marker where a repair buffer 1.26 um from u_context_ram0's pin edge took its output
# down to M2 against the SRAM's obstruction. The rows along each pin edge are cut back beyond the
# halo. A placement blockage there did not serve, since the global placer counts a blockage's area
# into every fence and diverged (r44).
set pin_spans {}
foreach {west_inst east_inst} $pairs {
  set edge [um [[$west_inst getBBox] xMax]]
  lappend pin_spans [list $edge [expr {$edge + $sram_halo + $sram_pin_keepout}]]
  set edge [um [[$east_inst getBBox] xMin]]
  lappend pin_spans [list [expr {$edge - $sram_halo - $sram_pin_keepout}] $edge]
}
# The cut also runs on past both ends of each pin edge, into the channel and the north strip, so
# that the wires along the edge leave it through free rows. Cut along the edge alone, the rows
# ended at the SRAMs' corners, and the last router markers of r46 to r53 lay at u_context_ram0's
# south-west corner (r53: 127 after iteration 10 within 10 um below it); with the SRAM row moved
# by 0.864 um (r54) they gathered at both ends of that pin edge, 2,127 after iteration 8.
set pin_lane_extension 5.4
set pin_spans [lsort -real -index 0 $pin_spans]
set pin_rows 0
foreach site_row [$block getRows] {
  set y0 [um [[$site_row getBBox] yMin]]
  if {$y0 < $sram_y - $pin_lane_extension - 0.001 || $y0 >= $sram_y + $sram_h + $pin_lane_extension - 0.001} continue
  cut_row $block $site_row $pin_spans
  incr pin_rows
}
puts [format "floorplan: %d rows cut back %.2f um beyond the halo at the SRAMs' pin edges, %.2f um past their ends" $pin_rows $sram_pin_keepout $pin_lane_extension]

# Pass-through stage 1 is fenced at the west end of the north strip and stage 2 at its east end,
# so that the 520 wires between them run along the north strip. Over the SRAM row they took the
# M6 tracks that the key banks need at the centre (r10). Unfenced, placement pulls both stages
# together at one end. A fence keeps other cells out, so it is only as wide as the stage needs.
set north_y [expr {$sram_y + $sram_h}]
foreach {prefix x0 x1} [list $pass_stages(west) $core_x0 [expr {$core_x0 + $pass_fence}] \
                             $pass_stages(east) [expr {$core_x1 - $pass_fence}] $core_x1] {
  set region [odb::dbRegion_create $block $prefix]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * 1000)}] [expr {round($north_y * 1000)}] \
    [expr {round($x1 * 1000)}] [expr {round($core_y1 * 1000)}]
  set group [odb::dbGroup_create $region $prefix]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $prefix.* [$inst getName]]} { $group addInst $inst; incr members }
  }
  if {!$members} { error "no instances under $prefix for its fence" }
  puts [format "floorplan: %d cells of %s fenced to x %.1f to %.1f" $members $prefix $x0 $x1]
}

# The merger is fenced along the north core edge over the fabric pins, where the specification's
# floorplan puts it with the clk_h domain. Unfenced (r22), its lanes sat near their partitions'
# pins, 1,000 of its cells in the channel, and the lane choice ran from a lane's answer pointer to
# the fabric registers in 2.4 ns against clk_h's 1.78 ns (-786 ps on the global route before
# repair).
set merger_x0 [snap [expr {($core_x0 + $core_x1 - $merger_fence(width)) / 2}] $site $core_x0]
set merger_y0 [snap [expr {$core_y1 - $merger_fence(height)}] $row $core_y0]
set region [odb::dbRegion_create $block u_merger]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($merger_x0 * 1000)}] [expr {round($merger_y0 * 1000)}] \
  [expr {round(($merger_x0 + $merger_fence(width)) * 1000)}] [expr {round($core_y1 * 1000)}]
set group [odb::dbGroup_create $region u_merger]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_merger.* [$inst getName]]} { $group addInst $inst; incr members }
}
if {!$members} { error "no instances under u_merger for its fence" }
# Synthesis names the merger's registers but not most of its combinational cells, so a fence by
# name alone left those outside, and the placer packed them along the fence's edge: 1,826 cells in
# the 5.3 um of rows below it, 66% dense, where the detailed router left most of its violations
# (r26). The fence also takes every unnamed cell whose loads are all fence members (the merger's
# own input cones) or whose drivers all are (its own output cones), repeated until none joins.
proc fence_cone {block group} {
  set members [dict create]
  foreach inst [$group getInsts] { dict set members [$inst getName] 1 }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $members $name] || [$inst getGroup] ne "NULL"} continue
      # named cells belong to their own unit
      if {[string first . $name] >= 0} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      set ins {}
      set outs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} { lappend outs $net } elseif {[$iterm isInputSignal]} { lappend ins $net }
      }
      if {![llength $outs]} continue
      set loads_inside 1
      foreach net $outs {
        if {[llength [$net getBTerms]]} { set loads_inside 0; break }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && ![dict exists $members [[$iterm getInst] getName]]} { set loads_inside 0; break }
        }
        if {!$loads_inside} break
      }
      set drivers_inside [expr {[llength $ins] > 0}]
      foreach net $ins {
        if {!$drivers_inside} break
        set driven 0
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          set driven 1
          if {![dict exists $members [[$iterm getInst] getName]]} { set drivers_inside 0 }
        }
        if {!$driven} { set drivers_inside 0 }
      }
      if {$loads_inside || $drivers_inside} {
        $group addInst $inst
        dict set members $name 1
        incr joined
        set changed 1
      }
    }
  }
  return $joined
}
set cone [fence_cone $block $group]
set fence_area 0.0
foreach inst [$group getInsts] {
  set master [$inst getMaster]
  set fence_area [expr {$fence_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set fence_share [expr {$fence_area / ($merger_fence(width) * $merger_fence(height))}]
if {$fence_share > 0.6} { error [format "the merger's cells fill %.0f%% of its fence" [expr {100 * $fence_share}]] }
puts [format "floorplan: %d cells of u_merger and %d unnamed cells of its cones (%.0f um2, %.0f%% of the fence) fenced to x %.1f to %.1f, y %.2f to the core edge" \
  $members $cone $fence_area [expr {100 * $fence_share}] $merger_x0 [expr {$merger_x0 + $merger_fence(width)}] $merger_y0]

puts "floorplan: strip $port_strip um, partitions at y $part_y, channel $channel um, SRAM row at y $sram_y, north strip $north um"
puts "floorplan: partitions x $part_x0 to $part_x1, SRAM row x $sram_x0 to $sram_x1"

# MAC ports straight below the partition pin that each one feeds
foreach name [port_names mac_*] {
  set net [[$block findBTerm $name] getNet]
  set pin ""
  foreach iterm [$net getITerms] { if {[[$iterm getInst] getMaster] eq [[lindex $partitions 0] getMaster]} { set pin $iterm } }
  if {$pin eq ""} { error "$name reaches no partition pin" }
  lassign [$pin getAvgXY] found x y
  place_edge_pin $name south [um $x] M5
}

# fabric on the north edge above the merger, pass-through beside its stages on M6
set centre [expr {($core_x0 + $core_x1) / 2}]
spread_pins [concat [port_names fab_t*] [port_names fab_credit]] north [expr {$centre - 120}] [expr {$centre + 120}] M5
spread_pins [port_names pt_in*] west $sram_y $core_y1 M6
spread_pins [port_names pt_out*] east $sram_y $core_y1 M6

# West edge above the partition row, south to north: clk_core at the mouth of the channel that
# carries its trunk to the partitions, the chains of the partitions west of the die's centre and
# the top's own chains, then scan controls, the other clocks, resets and the ring. The chains of
# the partitions east of the centre take the east edge at the same height, since a partition's
# chains leave and return at the centre of its north edge: from the west edge, u_port3's chains
# missed the scan ports' budget by 66 ps at SS on r30's routed layout. Each chain's input sits
# beside its output, since the chain leaves and returns there. A chain's partition is found from
# the instance that its scan_in port drives.
proc chain_partition {name partitions} {
  foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
    if {[lsearch -exact $partitions [$iterm getInst]] >= 0} { return [$iterm getInst] }
  }
  return ""
}
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set west_chains {}
set east_chains {}
foreach in [port_names scan_in*] out [port_names scan_out*] {
  if {![regexp {^scan_in\[(\d+)\]$} $in -> index] || $out ne "scan_out\[$index\]"} { error "scan ports $in and $out do not pair" }
  set partition [chain_partition $in $partitions]
  set east 0
  if {$partition ne ""} {
    set box [$partition getBBox]
    set east [expr {([um [$box xMin]] + [um [$box xMax]]) / 2 > $centre_x}]
    if {[chain_partition $out $partitions] ne $partition} { error "$in and $out meet different partitions" }
  }
  if {$east} { lappend east_chains $in $out } else { lappend west_chains $in $out }
}
if {[llength $east_chains] != 32} { error "[expr {[llength $east_chains] / 2}] chains east of the centre, not 16" }
set west [concat [port_names clk_core] $west_chains [port_names scan_en] [port_names scan_mode] [port_names scan_clk] \
  [port_names rst_n] [port_names div_sync] [port_names ring_clk] [port_names rst_ring_n] [port_names ring_in*] \
  [port_names ring_out*]]
spread_pins $west west [expr {$part_top + 1}] [expr {$sram_y + $sram_h}] M4
spread_pins $east_chains east [expr {$part_top + 1}] $sram_y M4
set left [unplaced_ports]
if {[llength $left]} { error "ports without a side: $left" }

# The clk_h net is left alone until the tree is built, so that no repair splits it: a clone of
# its mux carries no clk_h (r14). The mux cell itself stays free, since repair buffers the scan
# clock at its other input.
[$block findNet clk_h] setDoNotTouch 1

check_fill $place_density
save_stage floorplan
flow_finish
