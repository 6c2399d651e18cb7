name,figure,value
letaba_decap,bench_block_cycles,14
letaba_decap,cell_area_um2,9394.49
letaba_decap,core_area_um2,112396
letaba_decap,die_area_um2,113150
letaba_decap,excepted_endpoints,9080
letaba_decap,exceptions,18
letaba_decap,hold_slack_ns,0.000918
letaba_decap,max_delays_ns,0.888888
letaba_decap,multicycles,7
letaba_decap,period_ns,0.888888
letaba_decap,power_mw,97.6894
letaba_decap,setup_slack_ns,0.008024
letaba_decap,synth_cells,43265
letaba_decap,timed_endpoints,55624
letaba_decap,wire_length_um,1.27321e+06
letaba_port,bench_block_cycles,14
letaba_port,cell_area_um2,7868.08
letaba_port,core_area_um2,12111.4
letaba_port,die_area_um2,12350.3
letaba_port,excepted_endpoints,164
letaba_port,exceptions,8
letaba_port,hold_slack_ns,0.000629
letaba_port,max_delays_ns,0.888888
letaba_port,period_ns,0.888888
letaba_port,power_mw,18.4745
letaba_port,setup_slack_ns,0.016865
letaba_port,synth_cells,44974
letaba_port,timed_endpoints,39216
letaba_port,wire_length_um,299556
