Runs
====

Every run that decided something, newest last. Figures are at the SS corner (0.63 V, 100 C) with the slow RC. WNS and TNS are setup slack of clk_core after global placement with timing repair. Hold, overflow and DRC count are measured only after routing (r06), so they are left empty for placement runs. r06 gives sign-off's own setup and hold slack on the extracted layout, and its DRC count is the router's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - letaba_port
     - ffebba9
     - floorplan (stopped)
     -
     -
     -
     -
     -
     - 6,713 of 6,267 in rows
   * - r02
     - letaba_port
     - ffebba9
     - global placement
     - -118.8
     - -51.0
     -
     -
     -
     - 6,925 (61% of rows)
   * - r03
     - letaba_decap
     - ffebba9
     - global placement
     - -1,381.9
     - -120.3
     -
     -
     -
     - 73,875 (63% with macros)
   * - r04
     - letaba_decap
     - 1524c7c
     - global placement
     - -182.5
     - -22.4
     -
     -
     -
     - derived outline 444.5 x 222.5
   * - r05
     - letaba_port
     - 1524c7c
     - global placement
     - +61.5
     - 0
     -
     -
     -
     - 7,066 (58% of rows)
   * - r05
     - letaba_decap
     - 1524c7c
     - global placement
     - -39.4
     - -0.04
     -
     -
     -
     - 77,633 with macros
   * - r06
     - letaba_port
     - f6409cc (RTL of 69dac46)
     - GDS, sign-off run
     - +17.6
     - 0
     - -14.6 (FF)
     - 0
     - 0
     - 7,628 (68% of rows, study outline)
   * - r07
     - letaba_port
     - 7b1903c
     - global placement (CI)
     - +48.5
     - 0
     -
     -
     -
     - 7,065 (58% of rows)
   * - r07
     - letaba_decap
     - 7b1903c
     - global placement (CI)
     - -71.6
     - -0.07
     -
     -
     -
     - 77,579 with macros
   * - r08
     - letaba_port
     - fadc536
     - GDS, sign-off of timing and layout
     - +13.3 (sign-off; the flow read +122.4)
     - 0
     - -7.8 (FF, sign-off)
     - 0
     - 0
     - derived outline
   * - r09
     - letaba_port
     - d13f4b0 (flow), fadc536 (RTL)
     - GDS, sign-off
     - +12.2 (func, SS)
     - 0
     - +1.5 (FF, func)
     - 0
     - 0
     - 7,883 of 12,094 (65%)
   * - r10
     - letaba_decap
     - 6a89cd2 (flow), c1e2244 (RTL)
     - clock tree, hold repair, global route with overflow
     - -167.9 after the tree
     - -1.60
     - +7.9 (SS), -4.6 (FF)
     - 89,428 (trial of two iterations)
     -
     - 78,642 with macros, 80%
   * - r11
     - letaba_decap
     - 7aeea4e
     - clock tree (trial)
     - +21.2 after the tree
     - 0
     - +9.9 (SS)
     -
     -
     -
   * - r12
     - letaba_port
     - 6d56d47 (flow), fadc536 (RTL)
     - GDS, sign-off
     - +21.1 (SS, sign-off)
     - 0
     - met in both modes at SS, TT, FF
     - 0
     - 0
     - 7,886 of 12,094 (65%)
   * - r13
     - letaba_port
     - d36c51f (flow), fadc536 (RTL)
     - slew and hold ECO on r12, GDS, SIGNOFF PASS
     - +20.8 (SS, sign-off)
     - 0
     - +0.2 (sign-off)
     - 0
     - 0
     - 7,839 of 12,094 (65%)
   * - r14
     - letaba_decap
     - d4ded06 (flow), 7aeea4e (RTL)
     - floorplan trials; full run to global route (stopped)
     - +19.3 after the tree; -719.1 on global-route parasitics
     - 0 after the tree
     - +6.8 (SS), -4.2 (FF)
     - 0 (52,915 to 2,810 in the trials)
     -
     - 444.5 x 252.7 die, 68,726 cells after hold repair
   * - r15
     - letaba_decap
     - cbb86d3 (stages from the tree to grt_shift, on r14's placement), 7aeea4e (RTL)
     - global route with the clock nets first, repair; detailed route stopped in pin access (DR-24)
     - -18.7 after setup repair, -80.1 after hold repair (global-route parasitics)
     - -0.04, then -1.9
     - +9.2 (SS), +3.8 (FF)
     - 0 (13 iterations)
     -
     - 444.5 x 252.7 die (outline before DR-24)
   * - r16
     - letaba_port
     - cbb86d3 (flow), fadc536 (RTL)
     - outline on the 0.432 um grid (DR-24), GDS, SIGNOFF PASS
     - +0.8 (SS, sign-off)
     - 0
     - +0.2 (sign-off)
     - 0
     - 0
     - 7,856 of 12,111 (65%)
   * - r17
     - letaba_decap
     - 40b7844 (flow), 7aeea4e (RTL), views of r16
     - floorplan of DR-24, placement, tree, hold repair, clock-net global route (run in progress)
     - +0.2 placed, +20.1 after the tree
     - 0 after the tree
     - +9.8 (SS), -0.1 (FF)
     -
     -
     - 445.8 x 253.8 die
   * - r18
     - letaba_decap
     - this record's commit (flow), r17's placement and tree
     - global route with repair, hold repair, detailed route (stopped in iteration 3)
     - -147.6 after repair on the global route
     -
     - -1.4 (FF) after repair, 15,307 hold buffers
     - none after 20 iterations
     - 104,165, 72,047, 71,196 (router, iterations 0 to 2)
     - 445.8 x 253.8 die
   * - r19
     - letaba_decap
     - e893887, r17's placement
     - tree without the obstruction-aware H-tree, FF hold repair, signal-net global route (stopped for r20)
     - +20.1 after the tree
     -
     - 3,376 and 7,016 hold buffers in the tree and FF stages
     -
     -
     - 445.8 x 253.8 die
   * - r20
     - letaba_decap
     - f7fc3de, r17's placement
     - tree levelled for both corners, hold repair with the kit's hold buffers, global route with repair, detailed route (stopped by the session's end; continued as r21)
     - -188.5 after repair on the global route
     -
     - +3.7 (FF) after repair, 5,893 hold buffers
     - none after 21 iterations
     - 78,665 and 40,335 (router, iterations 0 and 1; r18: 104,165 and 72,047)
     - 445.8 x 253.8 die
   * - r21
     - letaba_decap
     - 8eb4015, r20's global route
     - detailed route again, 12 threads, stopped in iteration 9 as not converging; 95% of the violations in the channel under the SRAM row, where r20 placed 10,081 cells
     -
     -
     -
     -
     - 78,665, 40,335, 37,761, 25,271, 22,699, 21,676, 20,795, 20,272, 19,541 (iterations 0 to 8)
     - 445.8 x 253.8 die
   * - r22
     - letaba_decap
     - 707ceeb (trial)
     - the table answers merged with an OR (RTL); synthesis to the repair on the signal nets' global route, stopped in that repair
     - -286.6 when stopped (merger lanes to fab_tdata); +21.4 after the tree
     - -20.0 when stopped
     - 1,661 and 2,341 hold buffers (tree and FF stages)
     - none after 22 iterations
     -
     - 445.8 x 253.8 die
   * - r23
     - letaba_decap
     - b4a248d (trial)
     - r22 with the channel's rows cut under the SRAMs; placement to the FF hold stage, stopped; the tree's nodes pushed away (clk_core insertion 769.3 ps), change taken back in 2d3e7f9
     - -167.4 placed, -153.8 after the tree
     - -2.0 after the tree
     - 3,204 and 2,108 hold buffers
     -
     -
     - 445.8 x 253.8 die
   * - r24
     - letaba_decap
     - 51495ec with runs/r24_floorplan.patch (trial)
     - r22 with the channel's rows cut under the SRAMs except the eight below their edge; floorplan to the clock nets' global route, which overflowed on M5 (390 tracks, GRT-0116)
     - -89.6 placed, -45.6 after the tree
     - -0.1 after the tree
     - 1,169 hold buffers (tree stage)
     - 390 on M5, clock nets' route
     -
     - 445.8 x 253.8 die
   * - r25
     - letaba_decap
     - 0fa8bfd with trial floorplans
     - four placement trials on r22's netlist: a partial channel blockage (diverged twice, GPL-0307), the merger fenced on the north edge (+13.6 ps, 7,365 channel cells), every other channel row cut under the SRAMs (-40.5 ps, 4,013 channel cells); runs/r25_r27_channel_and_merger.rst
     - +13.6 and -40.5 placed
     -
     -
     -
     -
     - 445.8 x 253.8 die
   * - r26
     - letaba_decap
     - 097c761
     - both changes of r25 together; floorplan to the detailed route (b803dde, iterations 0 to 8) and the ECO stages
     - +1.0 placed, +21.0 after the tree, -336.6 before and +30.2 after repair on the global route; -84.6 routed (flow's extraction), -6.1 after the slow-corner ECO
     - 0.0 after repair on the global route
     - +10.9 after repair on the global route; 1,116, 1,519 and 223 hold buffers (tree, FF and global-route stages)
     - none after 12 extra iterations, 1,443 mm
     - 57,627 after iteration 0, 6,633 after iteration 8; none in the channel (runs/r26_route_drc.png)
     - 445.8 x 253.8 die
   * - r27
     - letaba_decap
     - 6e2231b
     - r22's stages, the repair on the global route bounded at 1,500 iterations, then the detailed router, stopped in its first iteration (77,700 violations at 80%) when r26 met timing
     - -240.1 after repair
     - -15.4 after repair
     - +10.1 after repair
     - none (r22's route)
     -
     - 445.8 x 253.8 die
   * - r28
     - letaba_decap
     - 8e5ee5f (trial)
     - r26's route-stage database filled and streamed without the ECO stages, then sign-off by groups (timing, layout, decks, logic, gatesim), partial runs; runs/r28_top_signoff_trial.rst
     - -84.6 at SS (sign-off)
     - -4.8 (229 endpoints)
     - -22.5 at SS, -16.6 at FF (sign-off)
     -
     - 6,633 router violations; LVS 74 shorts
     - 445.8 x 253.8 die, 70% utilization
   * - r29
     - letaba_decap
     - d88b486, without the ``ds1`` scan fix
     - the merger's fence by connectivity, fence members made by the repairs, the scan enable repaired on the global route; stopped after the global route for r30; runs/r29_r30_merger_cones.rst
     - +30.0 after repair on the global route
     - 0
     - +10.0 after repair on the global route
     - none, 1,408 mm
     -
     - 445.8 x 253.8 die
   * - r30
     - letaba_decap
     - d88b486, 967c222 after routing
     - synthesis to GDS by ``make final-top``, then sign-off by groups; runs/r29_r30_merger_cones.rst
     - -71.1 final (flow's report)
     - -2.2 final
     - -25.9 at SS, -17.1 at FF final
     - none after 13 extra iterations, 1,424 mm
     - 39,146 after iteration 0, 358 after iteration 8 (runs/r30_route_drc.png)
     - 445.8 x 253.8 die, 59,341 top cells after the global-route stages
   * - r31
     - letaba_decap
     - 967c222 (trial)
     - r30's global route, detailed route with the bound raised to 30 iterations, 8 threads, clean in iteration 22; runs/r29_r30_merger_cones.rst
     -
     -
     -
     -
     - 358 after iteration 8, 36 after iterations 13 to 15, 0 after iteration 22
     - 445.8 x 253.8 die
   * - r32
     - letaba_port
     - 9f0e2d3
     - whole sign-off run of r16's layout repeated on the current RTL, for the top's levels check: SIGNOFF PASS, 27 checks
     - +0.8 (sign-off)
     - 0
     - +0.2 (sign-off)
     -
     - 0
     - 111.024 x 111.240
   * - r33
     - letaba_decap
     - 8658a5e, 7e11679 from the ECO on
     - synthesis to GDS by ``make``, then the whole sign-off run, cut off by a machine stop before drc, mutants, levels and goals reported; runs/r33_r35_registered_selects.rst
     - -70.4 final (sign-off)
     -
     - +5.5 at SS, -0.1 at FF (sign-off)
     - none
     - 36,642 after iteration 0, 0 after iteration 12; routing and LVS PASS at sign-off
     - 445.8 x 253.8 die, 58,700 top cells and 12 macros
   * - r34
     - letaba_port
     - 8658a5e
     - whole sign-off run of the partition on r33's RTL: SIGNOFF PASS, 26 checks
     - +0.8 (sign-off)
     - 0
     - +0.2 (sign-off)
     -
     - 0
     - 111.024 x 111.240
   * - r35
     - letaba_decap
     - 44c14b1 (trial branch, merged in ffdf59f)
     - synthesis to detailed route; the machine stopped in iteration 15 and the build was lost; runs/r33_r35_registered_selects.rst
     - +70.0 placed, -32.8 after repair on the global route
     -
     - +10.1 after the tree
     - none
     - 44,856 after iteration 0, 38 after iteration 14
     - 445.8 x 253.8 die, 43,276 synthesized top cells
   * - r36
     - letaba_port
     - ffdf59f, 2746875
     - rebuilt from synthesis by ``make handoff`` (the build folder was lost); whole sign-off run: SIGNOFF PASS, 26 checks; runs/r36_rebuild.rst
     - +0.8 (sign-off)
     - 0
     - +0.2 (sign-off)
     - none
     - 0
     - 111.024 x 111.240, 53,472 placed cells
   * - r36
     - letaba_decap
     - ffdf59f, 2746875
     - rebuilt from synthesis by ``make handoff``; the detailed route stopped in iteration 12; runs/r36_rebuild.rst
     - +70.0 placed, +24.2 after the tree, -32.8 after repair on the global route
     - -32.8 after repair
     - +10.1 after the tree, +4.9 at FF after the global-route hold stages
     - none after 26 extra iterations (42 min)
     - 44,856 after iteration 0, 222 after iteration 11
     - 445.8 x 253.8 die, 43,276 synthesized top cells
   * - r37
     - letaba_decap
     - e38270e (RTL of ffdf59f)
     - synthesis to GDS by ``make route-top final-top`` with logic columns of 20 um; whole sign-off run with --record on 082dc78: SIGNOFF FAIL, 24 checks passing, slack, electrical, clocks, routing and placement (no verdict) failing; runs/r37_wide_columns.rst
     - +8.4 placed, +25.6 after the tree, +30.6 after repair on the global route, -18.5 at sign-off (one endpoint)
     - -0.018 at sign-off
     - -5.3 at SS, -14.3 at FF (sign-off)
     - none after 14 extra iterations (11 min)
     - 38,126 after iteration 0, 1 after iteration 30 (an M2 spacing marker at an SRAM edge)
     - 445.8 x 253.8 die, 78,513 um2 of cells (70%), 58,152 top cells
   * - r38
     - letaba_decap
     - trial on r37's route, not committed
     - the slow-corner ECO allowed to add hold buffers to a route with one marker; stopped after the ECO's route
     - -18.5 before the ECO
     -
     - -24.5 at SS before the ECO
     -
     - 221 after the ECO's 12 iterations (1 before), in the merger's fence
     - 246 cells added
   * - r39
     - both
     - a2c6827 (RTL of ffdf59f)
     - both levels rebuilt from synthesis by ``make handoff`` after the build folder was lost; repeats r36 and r37 to the figure; IR sum over both levels 2.164% and 1.813% (PASS); runs/r39_r42_rebuild_and_eco_fix.rst
     - -18.5 routed after the SLVT swaps (top)
     - -0.018
     - -24.5 at SS before the ECO stages (top)
     - none
     - 1 after iteration 30 (top), 0 (partition)
     - as r36 and r37
   * - r40
     - letaba_port
     - trial of 69131e4's eco_fix scripts on r39's partition, outside the flow
     - the four eco_fix stages: 1 clock buffer resized, pin swaps, 108 hold buffers at a 3 ps margin
     - +10.7 after eco_fix_setup
     -
     -
     -
     - 386 after iteration 0, 0 after iteration 3
     -
   * - r41
     - letaba_decap
     - 69131e4 with ECO_FIX=1, trial
     - the eco_fix stages on r39's route: 105 slew buffers and 14 resized cells, one clock buffer resized, setup repaired, 42 and 194 hold buffers on hold misses that nets without wires inflated; the router's pass at 9,622 and 4,164 violations after iterations 0 and 1, restarted by DRT-1231
     - +5.4 after eco_fix_setup (nets without wires)
     -
     - +2.2 at FF in shift after eco_fix_shift
     -
     - 4,164 after iteration 1 of the first full attempt
     - 341 cells added
   * - r42
     - letaba_port
     - trial of the eco_fix stages routing each its own edits, on r39's partition, outside the flow
     - the four eco_fix stages with a route at the end of each: 1 clock buffer resized, 1 pin swap, 51 hold buffers at a 2 ps margin; one DRT-1231 restart on two scan-enable pins beside no new cell
     - +0.8 read with every net wired
     -
     - +0.1 at FF before the last stage
     -
     - 0 after each stage (123 after iteration 0 of the last, 0 after iteration 3)
     -
