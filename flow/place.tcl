source [file dirname [info script]]/lib.tcl
source $flow_dir/checks.tcl
load_stage pdn
read_constraints func
set_parasitics_model

# A level short of tracks also spreads its cells against the router's congestion estimate.
set place_options {}
if {[info exists routability_driven] && $routability_driven} {
  routing_layers
  lappend place_options -routability_driven
}
set partial_blockages {}
if {[info exists place_partial_blockages]} {
  foreach box $place_partial_blockages {
    lassign $box x1 y1 x2 y2 percent
    lappend partial_blockages [create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $percent]
  }
}
global_placement -timing_driven {*}$place_options -density $place_density -pad_left 1 -pad_right 1
# the blockages steer global placement only; legalization and repair see the whole core
foreach blockage $partial_blockages { odb::dbBlockage_destroy $blockage }
source $flow_dir/stitch.tcl
global_connect

# one tie cell a load, beside it; a single TIELOx1 drove 72 inputs at 0.335 ns of slew (r09)
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 1 [get_name [get_property $lib_cell library]]/$cell/$port
}

# A buffer at every port. buffer_ports skips inputs under case analysis, and repair leaves the
# scan enable's nets alone while it is held, so the scan controls are freed until the constraints
# are read again below.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# chain ends, the scan enable's tree and other long nets
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
read_constraints func

# Repair buffers sit where they were made, in SRAM halos too, so the cells are legalized before
# timing repair and again after it.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 50
limit_vt SLVT $slvt_share
detailed_placement
global_connect

estimate_parasitics -placement
save_stage place
report_stage place
ci_checks
flow_finish
