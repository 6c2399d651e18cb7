r37 and r38: wider logic columns, the top to GDS and its sign-off run
=====================================================================

Level ``letaba_decap``, RTL of ffdf59f (the registered selects of r35), 8 threads, the route at 12. Figures are at SS with the slow RC unless said. "After repair" is on the signal nets' global route, "routed" is the flow's extraction of the detailed route read back as SPEF, and "final" is the flow's report on the filled layout, one corner a session.

Why the columns
---------------

r36's detailed route was stopped in iteration 12 at 222 violations. Its iteration-10 markers (255, runs/r36_route_drc.png, drawn by scripts/congestion_image.py over r36's global-route layout) lay all within 25 um of one point: the west pin edge of the context SRAM of key bank 0 (``u_key_dist.u_context_ram0``, x = 206.2 um), 117 at its south end and 37 at its north end, on M2 to M5, as shorts and end-of-line spacing. That edge faces the logic column between key bank 0's two SRAMs, into which both SRAMs' M4 pins open, and r36's placement held 50 to 64% cell area in that 16 um column. r36's signal global route had needed 26 congestion iterations against r33's 12.

Commit e38270e widens every logic column from 14 to 20 um of rows (``column_rows`` in the top's flow settings; 22 um with the halos). The SRAM row grows from 297.0 to 320.9 um and is centred from x = 62.4 to 383.4 um; the lookup column still lies across the cut between ports 0 and 1 and the others over ports 1, 2 and 3. The specification's Floorplan section says so.

r37: from synthesis to GDS
--------------------------

Synthesis ran again, since the top's flow settings are one of its inputs, and gave the same 43,276 cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - r37
     - r36
   * - placement
     - +8.4 ps, hold +17.1 ps (worst path inside the lookup unit)
     - +70.0 ps
   * - tree
     - setup +25.6 ps, hold +10.0 ps; clk_core insertion 552.2 ps, skew 341.0 ps; clk_h 529.5 ps; 1,186 hold buffers
     - +24.2 ps, +10.1 ps; 536.2 ps
   * - signal nets' global route
     - no overflow after 14 extra iterations (11 min)
     - 26 extra iterations (42 min)
   * - after repair on the global route
     - +30.6 ps, hold +10.0 ps; FF hold +5.0 ps after the global-route hold stage, +4.4 ps in shift mode
     - -32.8 ps, +10.5 ps
   * - detailed route (12 threads, 2 h 20 min)
     - 38,126, 10,091, 7,695, 2,586, 1,763, 1,530, 1,377, 1,219, 912, 742, 316, 107, 43, 16, 15, 15, 4 after iterations 0 to 16, then 1 to 4 until the bound of 30: one M2 spacing marker left against ``u_context_ram0``'s edge at (206.16, 199.03)
     - 44,856 to 222 after iterations 0 to 11, stopped
   * - routed, before the slow-corner ECO
     - setup -98.4 ps, hold -24.5 ps (TNS -1,678.7 ps)
     - 
   * - ``eco_setup`` (SLVT swaps)
     - -18.5 ps: 405 cells swapped on 97 failing paths in one round, and 379 of 441 drivers of nets above 280 ps of slew
     - 
   * - ``eco`` (hold at SS)
     - no cells: the stage adds none to a route with a violation left
     - 
   * - ``eco_hold`` (fast corner, slower flavours)
     - FF hold from -22.1 to -14.3 ps, 452 cells in 7 rounds; the misses left lie on partition inputs (``u_port0/scan_in[7]``, ``u_port2/mac_tdata``) and merger registers
     - 
   * - ``eco_slew``
     - 28 of 249 drivers above 300 ps swapped to SLVT, 907 registers to RVT
     - 
   * - final
     - setup -18.5 ps at SS on one path (``u_replay_check.rc_tbl_ack`` into the clock gate ``u_reg_ring.u_request.u_buffer_gate``), next +5.2 ps; hold -5.3 ps at SS (TNS -210.3 ps), -14.3 ps at FF; clk_core insertion 559.6 ps at SS; 78,513 um2 of cells (70%), 2.1% SLVT
     - 

The remaining routing marker and the counters' crowding lie at the same corner as r36's: the north end of ``u_context_ram0``'s pin edge holds a cluster of about a hundred ``u_reg_ring.u_counters.count`` registers, and the south end the key unit's read and key registers. Wider columns took the route from stopped to one marker, but not the corner's crowding.

r37's sign-off
--------------

The first whole run ``signoff run signoff/letaba_decap.toml --record -j 4`` (both modes) started on r37's GDS at 07:16 and was stopped with the session after 5,781 s, DRC at 112 of its 234 windows. A second whole run, ``signoff run signoff/letaba_decap.toml --record -j 8`` on commit 082dc78 with r37's build, ran to its end (DRC finished after 4,690 s) and reported SIGNOFF FAIL, 24 checks passing and 5 failing. It wrote the top's rows in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - FAIL: setup -18.5 ps at SS in both modes on one of 26,920 endpoints (``u_replay_check.rc_tbl_ack`` into the enable of the clock gate ``u_reg_ring.u_request.u_buffer_gate``); hold in func -5.3 ps at SS (11 endpoints, ``u_merger.g_lane[3].u_lane.answer_write[1]`` into ``answer_seen[1]``), -9.0 ps at TT (17), -14.3 ps at FF (20, ``u_merger.g_lane[2].u_lane.g_slot[1].last`` into ``last_seen[1]``); in shift -2.5 ps at FF (2 endpoints, ``fab_credit`` into ``u_merger.credit_pulse``)
   * - electrical
     - FAIL: slew over 0.32 ns on 388 pins at SS, 288 at TT and 339 at FF in each mode, worst 0.464 ns at ``_64302_/B`` (SS) and 0.417 ns at ``_47782_/A2`` (FF); no capacitance item failed
   * - clocks
     - FAIL: clock slew 62.2 ps at TT against 60 ps on one of 12,054 clock pins (``u_reg_ring.hold_data[92]``), both modes; the other 20 items pass
   * - routing
     - FAIL: 5 of 6 items pass; the router's one marker, an M2 spacing between ``u_key_dist.u_context_ram0`` and net12022 at (206.166, 199.035) um
   * - placement
     - FAIL with no verdict: OpenROAD's check_placement stops with a range error (900 >= 518), as on r30 and r33 ('tool:' row); scripts/check_legal.tcl on r37's final database: PASS, 1,117,304 cells on their rows, none overlapping
   * - drc
     - PASS, 3 of 3 items: 234 of 1,170 windows run; the tool lists 142,417 markers in 17 rules that it does not judge
   * - mutants
     - PASS, 2 of 2 items; the survivor is mutant 109 (``realigner.v:157``, Open items in the README)
   * - rtl
     - PASS; 2 of 39,944 compare points (``u_reg_ring.core_result[2]`` and ``[3]``) decided by random simulation alone
   * - lock, size, design, structure, bench, coverage, equiv, crossings, gatesim (20 of 20), grid, LVS, parasitics, corners, power (171.5 mW), macros, constrained, exceptions, sdc, IR (1.91% on VDD, 1.55% on VSS), levels, goals
     - PASS

Figures written to runs/signoff.csv: 43,265 synthesized cells as sign-off counts them, die 113,150 um2, 1.266 m of wire, 55,624 timed endpoints, 18 exceptions covering 9,080 endpoints, 7 multicycles.

Own checks on r37 and its sign-off output: scan shift through all 40 top chains and the 8 partition chains on the final netlists (tests/scan_shift, PASS); the floorplan check on r37's placement (PASS); the SLVT share 0.7% in the partition, 4.3% at the top and 1.5% in total (PASS). Flat timing in shift, with the chain trace of 2746875 run for the first time: setup -18.5 ps at SS (the path above; r30 read -469.3 ps), hold -172.5 ps at SS and -134.7 ps at FF on the partitions' chain 7 (``scan_in[23]`` and ``scan_in[31]`` into ``u_mac_ingress.entry[10][31]``), whose first register is clocked by scan_clk at 941 ps while the port's external delay is taken at the mean of the top's scan_clk registers (579 ps); scan_clk's registers over both levels spread from 332 to 891 ps. clk_core over both levels: insertion 600.2 ps (limit 595 ps) and 340.6 ps between its earliest and latest register. Flat timing in func stopped on ``scan_in[31]``, whose chain's first register shows no clock in func; the script now leaves func chains to the top's own procedure, as the partition's constraints time their scan ports against clk_core in func, and runs again with that change: in func at SS setup -18.5 ps and hold -5.3 ps (as at the top alone), at FF hold -14.3 ps; the crossings clk_core to clk_h 86.6 ps and clk_h to clk_core -78.8 ps at SS (limit 60 ps; r30: 94.5 and -76.7 ps), the partitions' clk_q crossings within 14 ps.

r38: hold buffers on a nearly clean route
-----------------------------------------

r38 tried the slow-corner ECO on r37's routed database with hold buffers allowed on a route left with at most 20 markers. The repair added 246 cells and routed 492 nets again, and the router then stood at 527, 315, 306, 225 and from the fifth iteration on 221 violations until its bound of 12, against one before: 107 shorts and 77 end-of-line keep-outs, most of them at y = 240 to 250 um, in the merger's fence along the north edge, where the hold buffers went. The trial was stopped there, and the stage stays as it was: a route with a violation gets no new cells.
