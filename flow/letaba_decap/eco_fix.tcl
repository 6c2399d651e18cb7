# Fast-corner hold in func on the routed layout, after the slow-corner stage (eco_fix_setup); the
# shift stage (eco_fix_shift) follows, since r44's shift misses were endpoints of these. The
# slow-corner ECO (eco) adds no cells to a route with a marker left, and r37's route kept one;
# the threshold-voltage swaps of eco_hold then left 20 endpoints at FF (-14.3 ps) and 11 at SS
# (-5.3 ps), merger lane registers. Repaired after those swaps, the
# misses take a few buffers where r38's slow-corner repair before them put 246 into the merger's
# fence, which the router could not clear (221 violations after 12 iterations). Hold at SS is
# read again by the final report; with buffers that hold at FF, the slower corner gains more.
source [file dirname [info script]]/../eco_fix_lib.tcl
set corners {fast}
eco_fix_load eco_fix_setup func
write_summary eco_fix_unrepaired
set snapshot [eco_fix_snapshot]
global_route -start_incremental
# scan_clk's trunk, built here so that eco_fix_shift reads it routed and extracted when it balances
# the top's scan_clk registers against the partitions' (design review DR-27)
eco_fix_scan_clk_trunk

# The slow corner's hold misses that eco_fix_setup listed each get a BUFx2 before the endpoint
# (about 20 ps at SS), where the endpoint's setup slack at SS leaves 30 ps for it.
set buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set slow_hold 0
set in [open $build_dir/reports/eco_fix_setup_hold.txt]
foreach line [split [read $in] \n] {
  if {$line eq ""} continue
  lassign $line name hold setup
  if {$setup < 30} {
    puts "eco_fix: $name, hold $hold ps at SS, setup $setup ps: no room for a buffer"
    continue
  }
  if {[string first {\[} $name] < 0} { set name [string map [list {[} {\[} {]} {\]}] $name] }
  insert_buffer -buffer_cell $buffer -load_pins [get_pins $name] -buffer_name eco_hold_slow_$slow_hold -net_name eco_hold_slow_net_$slow_hold
  incr slow_hold
}
close $in
puts "eco_fix: $slow_hold buffers for the slow corner's hold"

# Flat timing over both levels read hold at FF 2.9 ps short on a partition output into a top port
# (r46: u_port1's out_data[113] into out_data[241]), where this stage had left 2 ps over the views.
# The partitions' clock-to-output at FF is about 230 ps, so for this repair alone it is taken 2%
# earlier than the constraints' early derate (0.93 for 0.95), about 4.6 ps more margin on every path
# that starts at a partition output.
set partitions [get_cells -filter "ref_name == letaba_port" *]
if {[llength $partitions] != 4} { flow_fail "[llength $partitions] partitions found for the hold margin, not 4" }
set_timing_derate -early -cell_delay 0.93 $partitions
# 2 ps over the constraints' hold uncertainty, as grt_shift; with 3 ps the partition's signed-off
# layout took 108 buffers (a trial of these stages on it, r40)
repair_timing -hold -hold_margin 2 -verbose
set moved [eco_fix_legalize $snapshot]
puts "eco_fix: [llength $moved] cells added or resized"

# The marker that eco_fix_slew left lay on the same SRAM edge, 20 um south of its blockage: the
# net ran down M3's last track before the SRAM (29 nm from its edge) and dropped to M2 there,
# 15 nm from the SRAM's obstruction. A 29 nm M2 blockage along the whole edge keeps M2 off that
# track, and the next track's landings (r46: 14 nets along the edge, at 22 nm) stay legal.
lassign [eco_fix_marker_nets $build_dir/reports/eco_fix_slew_drc.rpt] slew_markers marker_nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set in [open $build_dir/reports/eco_fix_slew_drc.rpt]
foreach line [split [read $in] \n] {
  if {![regexp {^\s*srcs:.*inst:(\S+)} $line -> name]} continue
  set inst [eco_fix_find $block Inst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set width [expr {round(0.029 * $dbu)}]
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M2] \
    [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]
  puts "eco_fix: M2 blockage along the west edge of $name"
}
close $in
puts "eco_fix: $slew_markers markers after eco_fix_slew, on nets [join $marker_nets {, }]"

eco_fix_finish eco_fix $snapshot $marker_nets $moved
