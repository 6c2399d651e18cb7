source [file dirname [info script]]/lib.tcl
source $flow_dir/corners.tcl
source $flow_dir/hold_swaps.tcl
set corners {slow typical fast}
load_timed_stage eco_hold
source $flow_dir/parasitics.tcl
read_layout_parasitics eco_hold
# read once without a corner, the SPEF reaches only the first corner's delay calculation
foreach corner $corners { read_spef -corner $corner $build_dir/eco_hold.spef }

# Slew that the ECO's new route left above or near the kit's 320 ps (r13: the clk_q mux's select
# inverter at 362 ps at SS, a scan enable leaf at 328 ps at FF), and clock pins near sign-off's
# 60 ps at TT (r13: 61.7 ps behind an LVT clock buffer). Their drivers go to SLVT, which keeps
# footprint, pins and wires. Slew does not depend on clock latency, so the corners share this
# session.
set slew_limit 300
set clock_slew_limit 56
set drivers {}
foreach {corner limit pins} [list slow $slew_limit * fast $slew_limit * typical $clock_slew_limit */CLK] {
  foreach name [slew_violators $limit -corner $corner] {
    if {![string match $pins $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      dict set drivers [$inst getName] $inst
      # a clock buffer's own input slew counts too (r13: 61.7 ps, then 60.5 ps with the buffer
      # alone in SLVT), so the buffer ahead of it goes as well
      if {$pins eq "*/CLK"} {
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
          foreach before [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
            set inst [[sta::sta_to_db_pin $before] getInst]
            dict set drivers [$inst getName] $inst
          }
        }
      }
    }
  }
}
if {[dict size $drivers] > 1000} { flow_fail "[dict size $drivers] nets near the slew limit: the limit is set wrongly" }
set swapped 0
dict for {name inst} $drivers { incr swapped [swap_vt $inst {[LR]} SL] }
puts "eco: [dict size $drivers] drivers of nets above $slew_limit ps of slew, $swapped swapped to SLVT"

# A net still near its limit has its registers in RVT, whose clock and scan enable pins have 2 to 3%
# less capacitance than LVT's, wherever their outputs' paths keep 50 ps of setup slack (r13: a
# clock pin at 60.5 ps and a scan enable leaf at 325 ps at FF with the drivers already SLVT).
set registers 0
foreach {corner limit pins} [list slow 310 * fast 310 * typical 58 */CLK] {
  foreach name [slew_violators $limit -corner $corner] {
    if {![string match $pins $name]} continue
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"] {
      set inst [[sta::sta_to_db_pin $load] getInst]
      if {![[$inst getMaster] isSequential]} continue
      if {![regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] _ASAP7_75t_R slower]} continue
      set outputs [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      if {![llength $outputs]} continue
      if {[tcl::mathfunc::min {*}[lmap output $outputs { get_property $output slack_max }]] < 50} continue
      $inst swapMaster [[ord::get_db] findMaster $slower]
      incr registers
    }
  }
}
puts "eco: $registers registers on nets near the slew limit swapped to RVT"

# The swaps move clock arrivals and data delays by a few ps, so hold at FF is mended again (r52: -1.8 ps
# on a scan hop from QN to SI after eco_hold had met it). With three corners loaded, a divided clock
# gets the slow latency up to its divider at FF too, so this may swap more than sign-off needs.
repair_hold_by_swaps -corner fast

save_stage eco_slew
flow_finish
