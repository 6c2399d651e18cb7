# The top's M5 straps, a VSS and a VDD strap each pitch, as in the partition: pdn.tcl lays them and
# the floorplan keeps the SRAMs' pin edges clear of them (floorplan.tcl tells why).
array set m5_straps {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
# least distance from an SRAM's pin edge to an M5 strap's nearer side
set sram_strap_clearance 0.5

# Distance from x (um) to the nearest M5 strap pair, whose first strap is centred at
# core_x0 + offset + k * pitch; zero when x lies under a strap or between the two of a pair.
proc strap_distance {x core_x0} {
  global m5_straps
  set lo [expr {$core_x0 + $m5_straps(offset) - $m5_straps(width) / 2.0}]
  set span [expr {2 * $m5_straps(width) + $m5_straps(spacing)}]
  set phase [expr {fmod($x - $lo, $m5_straps(pitch))}]
  if {$phase < 0} { set phase [expr {$phase + $m5_straps(pitch)}] }
  if {$phase <= $span} { return 0.0 }
  return [expr {min($phase - $span, $m5_straps(pitch) - $phase)}]
}
