set divided_clock clk_q
set divided_mux u_port_clock.u_clk_q_mux
source $flow_dir/divided_clock.tcl
