set design letaba_port
set sdc_file constraints/letaba_port.sdc
set vt_synth {LVT RVT}
set vt_all {LVT RVT SLVT}
set slvt_share 0.25
set macro_masters {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDFL* ICG* DFFASRHQN*}
set keep_modules {aes256_ctr ghash gcm_sequencer frame_parser realigner mac_ingress sa_client port_clock clock_mux clock_gate sync_cell}
set clock_period 888.888
set mac_budget 1600.0

# floorplan
source [file dirname [info script]]/../outline.tcl
set die_size $port_die_size
# a study may try another outline
if {[info exists ::env(PORT_DIE_SIZE)]} { set die_size $::env(PORT_DIE_SIZE) }
set core_margin 0.54
set place_density 0.66
set top_layer M6

# placement
set max_wire_length 150
# The realigner's holdback (a shift register of 18 stages of 146 bits, each stage on its own gated
# clock) is placed along the east edge, x 88 um and up. Spread there at the placer's uniform density,
# its data nets and 18 overlapping stage clock trees left 830 detailed-route markers in one 10 um box.
# A partial blockage holds global placement in that strip to 60% (x1 y1 x2 y2 in um, percent).
set place_partial_blockages {{88.0 0.54 110.484 110.7 60}}
set port_buffer BUFx4_ASAP7_75t_L

# clock tree and repair
set design_repair {}
set tree_root_buffer BUFx12_ASAP7_75t_L
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_options {}
set hold_buffers {}

# scan
set scan_chains 8
set scan_enable scan_en
set scan_in_pattern scan_in\[%d\]
set scan_out_pattern scan_out\[%d\]
# the divider, its load stage and the synchronizers stay plain flops
set scan_exclude {*u_port_clock.ds2* *u_port_clock.div_count* *u_port_clock.q_out* *.u_stage0 *.u_stage1}
