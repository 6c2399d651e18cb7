set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "letaba_port.sdc: unknown mode $mode" }

set period_core 888.888
set period_q 3555.555
set period_scan 10000.0

# output pin of the leaf cell in a clock_mux wrapper that drives out of it
proc clock_mux_output {wrapper} {
  foreach pin [get_pins -of_objects [get_cells $wrapper.*] -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {![string match $wrapper.* [get_full_name [get_cells -of_objects $load]]]} { return $pin }
    }
  }
  error "no clock output found in $wrapper"
}

# clk_core
create_clock -name clk_core -period $period_core [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $period_core}] [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

if {$mode eq "func"} {
  # func holds the scan controls low, so every clock mux passes its divided clock
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]

  # clk_q is the divide-by-4 at the output of the port_clock mux; its counter runs on clk_core
  # and rises on a clk_core rising edge, so the two clocks are related and every crossing is timed
  create_generated_clock -name clk_q -source [get_ports clk_core] -divide_by 4 \
    [clock_mux_output u_port_clock.u_clk_q_mux]
  set_clock_uncertainty -setup [expr {0.03 * $period_q}] [get_clocks clk_q]
  set_clock_uncertainty -hold 8 [get_clocks clk_q]
  set clk_mac clk_q
} else {
  # shift holds both scan controls high: the clk_q domain shifts on scan_clk through its mux
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]

  create_clock -name scan_clk -period $period_scan [get_ports scan_clk]
  set_clock_uncertainty -setup [expr {0.03 * $period_scan}] [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
  set clk_mac scan_clk

  # scan_clk and clk_core come from separate tester channels in shift. Chains never cross
  # between them and scan_en selects SI everywhere, so the functional paths between the
  # domains carry nothing. They keep a bound of one clk_core period and lose their hold check.
  set_max_delay -ignore_clock_latency $period_core -from [get_clocks clk_core] -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]
  # same crossing in the other direction
  set_max_delay -ignore_clock_latency $period_core -from [get_clocks scan_clk] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]
}

# derates, 5% on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
if {![info exists ::sdc_no_driver] || !$::sdc_no_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core scan_clk}]
}
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl

# MAC stream, captured on clk_q (scan_clk in shift)
set mac_in [get_ports {mac_tdata[*] mac_tkeep[*] mac_tvalid mac_tlast mac_tuser}]
set outside [at_mean_arrival $clk_mac]
set_input_delay {*}$outside -max 1600 $mac_in
set_input_delay {*}$outside -min 0 $mac_in
# the MAC takes the ready with the same 1,600 ps that it gives the data
set_output_delay {*}$outside -max 1600 [get_ports mac_tready]
set_output_delay {*}$outside -min 0 [get_ports mac_tready]

# pins to the top's units, clk_core; the partition keeps 40% of the period between its pin
# and its register, the top 60%
set top_in [get_ports {core_rst_n div_sync sa_rsp_* key_valid key_beat[*] key_data[*] out_ready}]
set top_out [get_ports {sa_req_* rpl_* out_valid out_data[*] out_bytes[*] out_last out_status[*]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.6 * $period_core}] $top_in
set_input_delay {*}$outside -min 0 $top_in
set_output_delay {*}$outside -max [expr {0.6 * $period_core}] $top_out
set_output_delay {*}$outside -min 0 $top_out

# scan ports, against clk_core in func
# In shift the tester drives and reads each chain with the clock that shifts it, which is found
# from the flop (or partition) that the scan port meets through its buffers. A flop behind a clock
# gate whose enable is held shows no clock in OpenSTA, and its scan_out takes the clock of the
# chain's scan_in.
proc chain_clock {port} {
  set name [get_full_name $port]
  set input [expr {[get_property $port direction] eq "input"}]
  set net [get_nets -quiet $name]
  for {set depth 0} {$depth < 12} {incr depth} {
    set side [expr {$input ? "input" : "output"}]
    set pins [get_pins -quiet -of_objects $net -filter "direction == $side"]
    if {[llength $pins] != 1} { error "scan port $name: [llength $pins] pins on its chain $depth cells in" }
    set cell [get_cells -of_objects $pins]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pin]} {
      set clocks [get_property [lindex $clock_pin 0] clocks]
      return [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : ""}]
    }
    set side [expr {$input ? "output" : "input"}]
    set next [get_pins -of_objects $cell -filter "direction == $side"]
    if {[llength $next] != 1} { error "scan port $name: [get_full_name $cell] is not a buffer" }
    set net [get_nets -of_objects $next]
  }
  error "scan port $name: no flop within 12 cells"
}

set references {}
set chain_clocks {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set clock [expr {$mode eq "func" ? "clk_core" : [chain_clock $port]}]
  if {[regexp {^scan_in\[(\d+)\]$} [get_full_name $port] -> index]} { dict set chain_clocks $index $clock }
  if {$clock eq "" && [regexp {^scan_out\[(\d+)\]$} [get_full_name $port] -> index] && [dict exists $chain_clocks $index]} {
    set clock [dict get $chain_clocks $index]
  }
  if {$clock eq ""} { error "[get_full_name $port]: no clock found for its chain" }
  if {![dict exists $references $clock]} { dict set references $clock [at_mean_arrival $clock] }
  set outside [dict get $references $clock]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$outside -max [expr {0.6 * $period_core}] $port
    set_input_delay {*}$outside -min 0 $port
  } else {
    set_output_delay {*}$outside -max [expr {0.6 * $period_core}] $port
    set_output_delay {*}$outside -min 0 $port
  }
}
