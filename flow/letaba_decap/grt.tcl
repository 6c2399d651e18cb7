# Repair on the top's global route, which grt_clock and grt_signal made: clock nets first, then
# the signal nets around them. The route comes from the database's guides.
source [file dirname [info script]]/../lib.tcl
source $flow_dir/checks.tcl
source $flow_dir/corners.tcl
load_timed_stage grt_signal
routing_layers
if {![grt::have_routes]} { error "no global route in grt_signal.odb" }
set congestion $build_dir/reports/congestion.rpt
file mkdir $build_dir/reports
estimate_parasitics -global_routing
write_summary routed

# the partition's margins (flow/grt.tcl)
set setup_margin 30
set hold_margin 10
# The signal route converged only after 20 congestion iterations on the timing-driven placement
# (r18), and the incremental routes after repair then ended with some overflow (GRT-0116). The
# overflow is left to the detailed router, whose stage fails on any violation it leaves.
legalizer_padding
# Repair leaves the scan enable's nets alone while case analysis holds it, and on r26's global route
# 26 of the 38 pins over 320 ps of slew at SS were scan-enable pins. The scan controls are freed
# for this repair, as in flow/place.tcl, and the constraints read again after it.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design {*}$design_repair
read_constraints func
set_propagated_clock [all_clocks]
reroute_repairs $congestion -allow_congestion
estimate_parasitics -global_routing
# Bounded: on r22's route the worst slack stood at -287 ps from iteration 780 to 2,810 (50 min)
# while the total crept down, so the repair stops after 1,500 iterations and leaves the rest to
# the reports.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 1500 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
reroute_repairs $congestion -allow_congestion
check_legality
estimate_parasitics -global_routing
write_summary grt

save_stage grt
report_stage grt
flow_finish
