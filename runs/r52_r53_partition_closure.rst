r52 and r53: the partition on the repaired RTL, routed clean and closed by ECO
=============================================================================

r52: east-edge blockage and the partition's route
-------------------------------------------------

r52 built the partition from synthesis on the repaired RTL (ebc4fa3) with the flow of 330b356, 8 threads a stage and 12 for the detailed router. r50's route had kept 830 of its 897 markers in one 10 um box where global placement packed the realigner's holdback stages against the east edge, and r51's routability-driven placement read worse at every iteration. r52 turns routability-driven placement off again and holds global placement to 60% density in a strip along the east edge (``place_partial_blockages`` in flow/letaba_port/setup.tcl, 88.0 to 110.484 um, made before global placement and removed after it by flow/place.tcl); the placer's uniform target density rose from 0.74 to 0.81, since the free area shrinks.

Placement gave setup +32.4 ps at SS (estimated wires), and the global route had no overflow, 392,048 um of wire (r50: 408,596 um) and setup +30.3 ps after its repair. The detailed route converged: 22,443, 3,546, 2,833, 142, 34, 16, 3, 1, 1 and 0 violations after iterations 0 to 9, in 37.6 min (r50: 897 after 12 iterations in 2 h). The partition's route bound went from 12 to 20 iterations with it.

Its first final layout read hold -1.8 ps at FF on a scan hop (``u_gcm_sequencer.aes_key[160]`` QN into ``u_aes256_ctr.round_key[32]`` SI), made by eco_slew's swaps (8 drivers to SLVT, 458 registers from LVT to RVT) after eco_hold had met hold. eco_slew now mends hold at FF by swaps after its own swaps (``repair_hold_by_swaps`` in flow/hold_swaps.tcl, 2362ac5 and 1ccdcfd): 12 swaps in 3 rounds. The final layout then read setup +14.5 ps and hold +6.1 ps at SS and hold 0.0 ps at FF (flow's extraction).

The whole sign-off run on it (``signoff run signoff/letaba_port.toml --record -j 6``, commit 1ccdcfd) ended SIGNOFF FAIL with 26 checks passing and one failing: electrical, 21 scan-enable pins over the 0.32 ns slew limit at SS (worst ``u_gcm_sequencer.gh_ej0[98]``/SE, 0.3369 ns), 22 at TT and 75 at FF (0.3648 ns), the same in shift. scripts/slew_nets.tcl on that layout read one net over the limit at SS: ``net3744``, 92 flip-flops and 3 buffers behind a BUFx24 in SLVT, 20 um across. The buffer's output slew was 37.6 ps and its far pins 306 ps, so the slew is the routed wire's resistance into 98 fF of pins, which no larger driver shortens. The eco stage had split 10 such nets at FF before its full route, and this one read under its 290 ps there.

r53: eco_split on r52's layout
------------------------------

r53 adds three stages after eco_slew (ada3d52, d76a44f). eco_split (flow/letaba_port/eco_split.tcl) reads slew at SS, TT and FF on eco_slew's extracted layout; a net over 270 ps has its loads cut into groups of at most 32 by halving the groups' boxes, the group nearest the driver stays, and each other group gets a BUFx6f at its centre fed from the net. It legalizes the new buffers with every other cell locked, takes the wires of the changed nets away and routes them globally and in detail (eco_fix_finish, now in flow/eco_fix_lib.tcl, shared with the top).

The first attempt fed copies of the driver from the driver's input instead (15 nets over 280 ps, 41 copies). Its final layout read 42 pins over 300 ps at SS and 52 at FF, worst 323.4 ps at SS on a copy's input: the net ahead of the split net gained three BUFx24 inputs and 18 um of wire. With the buffers on the split net itself, eco_split found 24 nets over 270 ps (worst 364.8 ps at FF on ``net3744``) and put 66 BUFx6f buffers into them, no net left.

In both attempts the router stopped once with DRT-1231 on ``u_aes256_ctr.state[85]``/SE, whose net had kept its wires. The stage takes that net's wires away and calls the router again in the same session; that route held 434 markers (first attempt) and 417 (second) from its third or fourth iteration on, each iteration taking no time. A router in a new session on the saved database read 0 violations at its first iteration, so the markers were in the first session's view of the layout, not in the saved layout. eco_split_route (flow/letaba_port/eco_split_route.tcl) routes again in a session of its own and fails on any marker: 0 in both attempts.

eco_split_hold swaps cells for hold at FF on the extracted layout (-0.4 ps before, on register paths whose nets the ECO route moved): 7 swaps in one round, hold 0.0 ps. The final layout (flow's extraction) reads setup +13.7 ps and hold +6.8 ps at SS, setup +147.7 ps and hold 0.0 ps at FF; clk_core insertion 327.6 ps and skew 63.2 ps at SS, clk_q 288.4 and 7.5 ps; design area 7,918 um2, 65% of the core (flow's report). Read at 300 ps with the same extraction, no pin is over at SS, TT or FF.

The partition's views changed with it (the LEF did not): the Liberty area and pin capacitances, and timing values by 1 to 2 ps. The top's scan stage ran again on them and wrote the same database, so the top's stages from floorplan on kept their checksums: the top's r53 layout was placed, clocked and globally routed on r52's views, and its stages after the route read r53's. Since 683a8d3 the top's timed stages take the partition's Liberty views among their inputs, so the next top run starts from placement on r53's views.

The top on r53's partition
--------------------------

``make final-top`` (ECO_FIX=1) ran the top's scan stage again on r53's views, which wrote the same database, and went on from r52's saved global route to the detailed route (12 threads, 30 iterations at most). Its violations after iterations 0 to 12 were 38,116, 9,061, 7,187, 1,331, 844, 541, 436, 329, 260, 231, 127, 72 and 56, the same as r52's top route, which had stopped with the machine at the same point. In iteration 13 the router ran on one thread for over 30 minutes with its log still at 50%, and the run was stopped; no routed top database exists on the current RTL.

The router's report after iteration 10 (reports/route_drc.rpt-10.rpt, 127 markers) places every marker in one box, x 200 to 240 um and y 110 to 130 um: the channel between the partitions' north edge (116.1 um) and the SRAM row (127.44 um), under ``u_key_dist.u_context_ram0``'s south-west corner and over the abutment of ``u_port1`` and ``u_port2`` (222.9 um). There ``u_port1``'s ``out_data`` pins (x 189.5 to 220.3 um) meet ``u_port2``'s ``sa_req_key`` pins (224.0 to 239.8 um), and the channel's cells there are mostly the key unit's SRAM read registers (``key_rdata0``, ``ctx_rdata0``, ``ctx_rdata1``, ``key_data``) and repair buffers: 937 cells in the box. Placed utilization in that stretch of the channel is 50 to 78% of its rows, against 77 to 92% between x 160 and 190 um, which had no marker, so the density of cells alone does not account for it; the global route had no overflow on any layer. r46's one marker on the RTL before ebc4fa3 lay on the same corner. The cause in the router and the fix are not yet found.

r53's sign-off
--------------

``signoff run signoff/letaba_port.toml --record -j 4`` on r53's build (commit d76a44f), its verdict lines as printed, notes left out:

::

  signoff 1.6d: letaba_port (block, asap7); logs in build/signoff/letaba_port
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 41 s
  PASS  size         2 of 2 items passed, 47 s
  PASS  structure    6 of 6 items passed, 54 s
  PASS  design       14 of 14 items passed, 94 s
  PASS  equiv        5 of 5 items passed, 188 s
  PASS  lvs          7 of 7 items passed, 222 s
  PASS  grid         7 of 7 items passed, 294 s
  PASS  crossings    2 of 2 items passed, 398 s
  PASS  parasitics   3 of 3 items passed, 509 s
  PASS  electrical   13 of 13 items passed, 510 s
  PASS  slack        30 of 30 items passed, 510 s
  PASS  corners      11 of 11 items passed, 510 s
  PASS  constrained  19 of 19 items passed, 931 s
  PASS  exceptions   3 of 3 items passed, 931 s
  PASS  clocks       16 of 16 items passed, 931 s
  PASS  sdc          21 of 21 items passed, 932 s
  PASS  bench        15 of 15 items passed, 1062 s
  PASS  power        3 of 3 items passed, 1178 s
  PASS  routing      6 of 6 items passed, 1304 s
  PASS  coverage     3 of 3 items passed, 1442 s
  PASS  ir           2 of 2 items passed, 1559 s
  PASS  drc          3 of 3 items passed, 2005 s
  PASS  gatesim      22 of 22 items passed, 2039 s
  PASS  rtl          5 of 5 items passed, 2089 s
  PASS  mutants      2 of 2 items passed, 2248 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_block_cycles=14 synth_cells=44726 die_area_um2=12350 core_area_um2=12111 cell_area_um2=7870.5 wire_length_um=3.0203e+05 power_mw=18.38 period_ns=0.88889 setup_slack_ns=0.013694 hold_slack_ns=3e-05 timed_endpoints=39092 exceptions=8 excepted_endpoints=164 max_delays_ns=0.88889
  SIGNOFF PASS letaba_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Not done in this record
-----------------------

The top's routed layout on the current RTL (its route stops at the box above), its ECO stages, its sign-off and the project's own checks over both levels.
