source [file dirname [info script]]/lib.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
load_stage $stage $corner

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}

# the clock port's driving cell would count into every arc of the view
set ::sdc_no_driver 1
if {$stage eq "place"} {
  read_constraints func
  set_parasitics_model
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  source $flow_dir/parasitics.tcl
  read_layout_parasitics final
}
set view $build_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view.tmp

# The model leaves out pins that only the internal clk_q times (the MAC stream, and a scan chain
# on that domain). Their arcs are added against clk_core, whose edge clk_q shares at the divider,
# from the slack at each pin, the budget that the constraints give it, and the mean register
# arrival that the budget counts from.
set means {}
foreach clock {clk_core clk_q} { dict set means $clock [mean_clock_arrival $clock] }
set bare {}
set in [open $view.tmp]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} { dict set bare $pin 1 }
  if {[regexp {^\s*timing\(\)} $line] && [info exists pin]} { dict unset bare $pin }
}
close $in

foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
set arcs {}
foreach name [dict keys $bare] {
  set port [get_ports $name]
  set setup_slack [get_property $port slack_max]
  set hold_slack [get_property $port slack_min]
  if {abs($setup_slack) > 1e6} continue
  if {[string match mac_* $name]} {
    set period [get_property [get_clocks clk_q] period]
    set budget $mac_budget
    set mean [dict get $means clk_q]
  } else {
    set period [get_property [get_clocks clk_core] period]
    set budget [expr {0.6 * $period}]
    set mean [dict get $means clk_core]
  }
  if {[get_property $port direction] eq "input"} {
    set setup [expr {$period - $budget - $setup_slack - $mean}]
    set hold [expr {$mean - $hold_slack}]
    dict set arcs $name [format {      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("%.3f"); }
        fall_constraint(scalar) { values("%.3f"); }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("%.3f"); }
        fall_constraint(scalar) { values("%.3f"); }
      }} $setup $setup $hold $hold]
  } else {
    set delay [expr {$period - $budget - $setup_slack + $mean}]
    dict set arcs $name [format {      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) { values("%.3f"); }
        cell_fall(scalar) { values("%.3f"); }
        rise_transition(scalar) { values("20.0"); }
        fall_transition(scalar) { values("20.0"); }
      }} $delay $delay]
  }
}

# The model's clock tree path ends at the clk_q divider, which hangs on the clk_core port net, so
# it reads under 1 ps. The top's tree builder balances the partition by this figure, which is
# therefore set to the mean clk_core register arrival.
set insertion [format %.3f [dict get $means clk_core]]
set in [open $view.tmp]
set out [open $view w]
set added 0
set tree_paths 0
set pin ""
set kind ""
while {[gets $in line] >= 0} {
  regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin
  regexp {timing_type : (\w+);} $line -> kind
  if {$pin eq "clk_core" && $kind in {min_clock_tree_path max_clock_tree_path} && [regexp {values\(} $line]} {
    regsub {values\("[^"]*"\)} $line "values(\"$insertion\")" line
    incr tree_paths
  }
  puts $out $line
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line] && [dict exists $arcs $pin]} {
    puts $out [dict get $arcs $pin]
    incr added
  }
}
close $in
close $out
file delete $view.tmp
if {$added != [dict size $arcs]} { error "clk_q arcs: $added of [dict size $arcs] pins found in $view" }
if {$stage ne "place" && $tree_paths != 4} { error "clk_core clock tree path: $tree_paths values set, not 4" }
puts "views: $corner view, clock tree path $insertion ps"
puts "views: $corner view with clk_q arcs added on $added pins: [lsort -dictionary [dict keys $arcs]]"
