source [file dirname [info script]]/lib.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out [file normalize $::env(HANDOFF_DIR)]
file mkdir $out
load_stage final $corner
set ::clock_tree_built 1
set ::sdc_no_driver 1
read_constraints $mode
set_propagated_clock [all_clocks]

source $flow_dir/parasitics.tcl
read_layout_parasitics final
if {$mode eq "func"} { file copy -force $build_dir/final.spef $out/${design}_$corner.spef }

if {$::env(HANDOFF_MODELS)} {
  write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $out/${design}_${mode}_$corner.lib
}
if {$corner eq "slow"} { write_sdc -no_timestamp $out/${design}_$mode.sdc }
if {$corner ne "slow" || $mode ne "func"} { exit }

write_verilog $out/$design.v
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# pin order, edge by edge, west and east from south to north, south and north from west to east
set block [ord::get_db_block]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {$x <= [$die xMin] + 1000} {
      set edge west
      set along $y
    } elseif {$x >= [$die xMax] - 1000} {
      set edge east
      set along $y
    } elseif {$y <= [$die yMin] + 1000} {
      set edge south
      set along $x
    } else {
      set edge north
      set along $x
    }
    lappend rows [list $edge $along [$bterm getName] $layer [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
set file [open $out/$design.pins w]
foreach edge {west south east north} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y
    puts $file [format "%-6s %-24s %-4s %10.3f %10.3f" $edge $name $layer $x $y]
  }
}
close $file
puts "handoff: [llength $rows] pins in $out/$design.pins"
