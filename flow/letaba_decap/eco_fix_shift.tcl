# Fast-corner hold in shift on the routed layout: r37's sign-off missed by 2.5 ps on two endpoints,
# fab_credit into u_merger.credit_pulse; r44's 3 shift misses at FF (-3.0 ps) were endpoints that
# missed in func too. The last eco_fix stage, after the func hold of eco_fix. One corner a
# session (flow/corners.tcl).
source [file dirname [info script]]/../eco_fix_lib.tcl
set corners {fast}
eco_fix_load eco_fix shift
write_summary eco_fix_shift_unrepaired
set snapshot [eco_fix_snapshot]
global_route -start_incremental

# scan_clk's balance (design review DR-27). In shift the top's clk_h registers take scan_clk through
# the mux, and the partitions' chain 7 registers through their scan_clk pin and their own clk_q mux
# and tree, whose insertion the partition's views do not carry (they are written in func);
# flow/scan_clk_insertion.tcl writes it beside them. On r46 flat timing read the top's registers at
# a mean of 480 ps at SS and the partitions' chain 7 at 676 to 703 ps, so shift hold into chain 7
# missed by 32.1 ps and scan_clk spread over 324.1 ps. eco_fix built scan_clk's trunk, which
# brings the four partition pins level; here BUFx2 stages go before the mux's scan_clk input while
# the top's registers are early, or BUFx4 stages at the trunk's centre, after the mux branch, while
# the partitions' are, until the two means are within 8 ps at this corner.
set internal_file [file dirname $build_dir]/letaba_port/letaba_port_scan_clk_fast.txt
if {![file exists $internal_file]} { error "no partition scan_clk insertion: $internal_file" }
set in [open $internal_file]
set internal [string trim [read $in]]
close $in
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mux_iterm [[$block findInst u_clock_reset.u_clk_h_mux.u_cell] findITerm B1]
set mux_input [eco_fix_pin $mux_iterm]
# the trunk's centre: two stages back from the mux, with the mux branch and the two halves on it
set centre_net [$mux_iterm getNet]
for {set i 0} {$i < 2} {incr i} {
  set driver [$centre_net getFirstOutput]
  if {$driver eq "NULL" || ![string match scan_clk_trunk_* [[$driver getInst] getName]]} {
    error "scan_clk's mux input is not on the trunk of eco_fix"
  }
  set mux_stage [$driver getInst]
  set centre_net [[$mux_stage findITerm A] getNet]
}
set halves {}
foreach iterm [$centre_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $mux_stage} { lappend halves [eco_fix_pin $iterm] }
}
if {[llength $halves] != 2} { error "the scan_clk trunk's centre drives [llength $halves] halves, not 2" }
lassign [[$mux_iterm getInst] getLocation] mux_x mux_y
lassign [[$centre_net getFirstOutput] getAvgXY] ok centre_x centre_y
proc partition_scan_clk {internal} {
  set sum 0.0
  set pins [get_pins -of_objects [get_cells -filter "ref_name == letaba_port" *] -filter "name == scan_clk"]
  if {[llength $pins] != 4} { error "[llength $pins] partition scan_clk pins, not 4" }
  foreach pin $pins {
    puts [format "eco_fix: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / 4.0 + $internal}]
}
puts [format "eco_fix: scan_clk at FF: top registers %.1f ps, partitions' chain 7 %.1f ps (%.1f ps inside)" \
  [mean_clock_arrival scan_clk] [partition_scan_clk $internal] $internal]
set top_stages 0
set trunk_stages 0
for {set i 0} {$i < 40} {incr i} {
  set gap [expr {[partition_scan_clk $internal] - [mean_clock_arrival scan_clk]}]
  if {abs($gap) <= 8.0} break
  if {$gap > 0} {
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0] -load_pins [list $mux_input] \
      -location [list [expr {$mux_x / double($dbu) - 1.0 - 0.5 * $top_stages}] [expr {$mux_y / double($dbu)}]] \
      -buffer_name scan_clk_delay_$top_stages -net_name scan_clk_delay_net_$top_stages
    incr top_stages
  } else {
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0] -load_pins $halves \
      -location [list [expr {$centre_x / double($dbu) + 1.0 + 0.6 * $trunk_stages}] [expr {$centre_y / double($dbu)}]] \
      -buffer_name scan_clk_trunk_delay_$trunk_stages -net_name scan_clk_trunk_delay_net_$trunk_stages
    incr trunk_stages
  }
}
if {abs($gap) > 8.0} { flow_fail [format "scan_clk balance: still %.1f ps apart after 40 buffers" $gap] }
puts [format "eco_fix: %d scan_clk delay buffers before the clk_h mux and %d at the trunk's centre: top registers %.1f ps, partitions' chain 7 %.1f ps at FF" \
  $top_stages $trunk_stages [mean_clock_arrival scan_clk] [partition_scan_clk $internal]]

repair_timing -hold -hold_margin 2 -verbose
set moved [eco_fix_legalize $snapshot]
puts "eco_fix: [llength $moved] cells added or resized"
eco_fix_finish eco_fix_shift $snapshot {} $moved
