set period_q 3555.555
set partitions {u_port0 u_port1 u_port2 u_port3}
set mac_in [get_ports {mac_tdata[*] mac_tkeep[*] mac_tvalid[*] mac_tlast[*] mac_tuser[*]}]
set mac_out [get_ports {mac_tready[*]}]

if {$mode eq "func"} {
  # clk_q, one clock a partition, defined as in the partition's constraints
  set index 0
  foreach partition $partitions {
    create_generated_clock -name clk_q$index -source [get_ports clk_core] -divide_by 4 \
      [clock_mux_output $partition/u_port_clock.u_clk_q_mux]
    set_clock_uncertainty -setup [expr {0.03 * $period_q}] [get_clocks clk_q$index]
    set_clock_uncertainty -hold 8 [get_clocks clk_q$index]
    incr index
  }

  # MAC pins
  # The top counts four cycles of its capture clock on the MAC pins, and at the top alone the
  # partition's timing view makes that clk_core. Flat, the registers behind the pins are on clk_q,
  # so the inputs count clk_core cycles at the launch and mac_tready's hold counts them at the
  # capture. Each path then has one clk_q period from the clk_core edge that clk_q shares, and its
  # hold check falls on that edge, as in the partition's own constraints.
  set_multicycle_path -setup -start 4 -from $mac_in -to [get_clocks clk_q*]
  set_multicycle_path -hold -start 3 -from $mac_in -to [get_clocks clk_q*]
  set_multicycle_path -hold -end 3 -from [get_clocks clk_q*] -to $mac_out
} else {
  # MAC pins in shift
  # The partitions capture the MAC inputs and launch mac_tready on scan_clk in shift, and time them
  # against a full scan_clk period. The top's bound of one clk_core period between clk_core and
  # scan_clk is meant for the functional paths inside, and the 1,600 ps port budget alone exceeds it.
  set_max_delay -ignore_clock_latency $period_scan -from $mac_in -to [get_clocks scan_clk]
  set_max_delay -ignore_clock_latency $period_scan -from [get_clocks scan_clk] -to $mac_out
}
