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
   * - r43
     - letaba_decap
     - 90a5b09 with fe68f8e and the buffer-removal skip (r39's layout)
     - trial of the eco_fix stages on the top; DRT-1231 restarts gone once the scan-enable nets were routed whole; eco_fix_setup stopped in the resizer (runs/r43_r45_closure_trials.rst)
     - -134.6 after eco_fix_slew, -68.0 when stopped
     - -0.386
     - -5.0
     -
     - 1 after eco_fix_slew (same SRAM edge)
     - 445.824 x 253.800
   * - r44
     - letaba_decap
     - 7287f85, merged as d89131a
     - from the floorplan with the pin-edge keep-out, a taller merger fence and 15% slew margin; to GDS; whole sign-off (runs/r43_r45_closure_trials.rst)
     - +0.9 (flow's final report)
     - 0
     - -0.9 at SS, -3.0 at FF
     - none
     - 1 after iteration 29
     - 445.824 x 253.800
   * - r45
     - letaba_port
     - 5c7481f (r39's layout)
     - whole sign-off run of r39's partition, repeating r36's: SIGNOFF PASS, 27 checks
     - +0.8 (sign-off)
     - 0
     - +0.2 (sign-off)
     -
     - routing and DRC PASS at sign-off
     - 111.024 x 111.240
   * - r46
     - letaba_decap
     - 2c73ca6 (r44's routed layout)
     - the reworked eco_fix stages on r44's top, to GDS; whole sign-off (runs/r46_r47_eco_fix_and_flow_merge.rst)
     - +8.0 (flow's final report)
     - 0
     - +2.8 at SS, +2.0 at FF (flow's final report)
     -
     - 1 marker (2 violations) after eco_fix_shift, on the SRAM edge of r44's
     - 445.824 x 253.800
   * - r47
     - letaba_port
     - 2fc2247
     - the partition from synthesis to GDS with the flow's repeated lines merged; final DEF, netlist, LEF and views identical to r39's
     - +0.8 (flow's final report)
     - 0
     - +0.2 at FF (flow's final report)
     -
     - 0
     - 111.024 x 111.240
   * - r48
     - letaba_decap
     - ffdc36b (r46's routed layout)
     - the new eco_fix stages on r46's top; stopped with the machine after eco_fix_slew routed clean (runs/r48_r51_rtl_repairs.rst)
     -
     -
     -
     -
     - 0 after eco_fix_slew
     - 445.824 x 253.800
   * - r49
     - letaba_decap
     - 35fc3d6 (r47's partition views)
     - the merged top flow from floorplan to global route, max_wire_length 80 um as a trial
     - +27.3 (global route)
     -
     - +10.2 (global route)
     - 0
     -
     - 445.824 x 253.800
   * - r50
     - letaba_port
     - ebc4fa3
     - the repaired RTL from synthesis; detailed route not converged, eco global route stopped on congestion
     - +30.7 (global route)
     - 0
     -
     - 0
     - 897 after 12 iterations, 830 in one box
     - 111.024 x 111.240
   * - r51
     - letaba_port
     - 58fa8e7
     - r50 with routability-driven placement; detailed route 3,742 violations after iteration 5, stopped there
     -
     -
     -
     - 0
     -
     - 111.024 x 111.240
   * - r52
     - letaba_port
     - 1ccdcfd
     - from synthesis, global placement held to 60% along the east edge; detailed route clean after 10 iterations; sign-off FAIL on electrical alone (21 scan-enable pins over 320 ps at SS)
     - +14.5 (final)
     - 0
     - +6.1
     - 0
     - 0
     - 111.024 x 111.240
   * - r53
     - letaba_port
     - d76a44f
     - r52 with the eco_split stages (66 buffers in 24 nets over 270 ps); SIGNOFF PASS, 27 checks
     - +13.7 (sign-off)
     - 0
     - +0.03 (sign-off)
     - 0
     - 0
     - 111.024 x 111.240
   * - r53
     - letaba_decap
     - d76a44f
     - r52's top from synthesis to global route, on r53's partition; detailed route 56 violations after iteration 12, no progress in iteration 13, stopped
     -
     -
     -
     - 0
     - 56 after 12 iterations, all in one box
     - 445.824 x 253.800
   * - r54
     - letaba_decap
     - a8ce768
     - r53's top from the floorplan with the SRAM row moved by -0.864 um, off the M5 straps; detailed route 2,127 violations after iteration 8, at both mouths of key bank 0's column, stopped
     - +30.8 (global route)
     - 0
     -
     - 0
     - 2,127 after 9 iterations
     - 445.824 x 253.800
   * - r55
     - letaba_decap
     - fc3ee9d
     - r53's top from the floorplan with the pin-edge row cut run 5.4 um past each SRAM's ends; detailed route 76 violations after iteration 9, in the channel below u_context_ram0, and 7 after iteration 12 (guide tiles from iteration 10); ECO stages through eco_slew, eco_fix_slew cut off with the session
     - +30.8 (global route)
     - 0
     -
     - 0
     - 7 after 13 iterations
     - 445.824 x 253.800
   * - r56
     - letaba_port
     - a3b4029
     - rebuilt from synthesis on a new machine; route, eco_split stages and final timing as r52 and r53; sign-off SIGNOFF PASS, 27 checks, figures as r53's
     - +13.7 (sign-off)
     - 0
     - +0.03
     - 0
     - 0
     - 7,870.5 cells
   * - r56
     - letaba_decap
     - a3b4029
     - rebuilt from synthesis on r55's floorplan; route counts as r55's to iteration 9 (76), saved with 7 markers after 13 iterations beside supply shapes below u_context_ram0; ECO stages through eco_slew, eco_fix_slew cut off with the session
     - +30.6 (global route)
     - 0
     -
     - 0
     - 7 after 13 iterations
     - 445.824 x 253.800
   * - r57
     - letaba_port
     - f180b15
     - rebuilt from synthesis on the RTL whose realigner keeps four ESP end records; route clean after iteration 7, eco_split 226 markers routed clean by eco_split_route; sign-off SIGNOFF PASS, 27 checks
     - +16.9 (sign-off)
     - 0
     - +0.6
     - 0
     - 0
     - 7,868.1 cells
   * - r57
     - letaba_decap
     - f180b15
     - rebuilt from synthesis on r57's partition views and r55's floorplan; global route +29.7 ps at SS, no overflow; detailed route 2,272 violations after iteration 5, 1,800 of them in the channel below key bank 0's column, stopped
     - +29.7 (global route)
     - 0
     -
     - 0
     - 2,272 after 6 iterations
     - 445.824 x 253.800

Results by run
--------------

The design is **not signed off**. The partition ``letaba_port`` is routed to GDS and signed off: r36 rebuilt it from synthesis on the current RTL and flow, its layout repeating r16's to the figure, and its whole sign-off run ended SIGNOFF PASS (26 checks; setup +0.8 ps, hold +0.2 ps). The top ``letaba_decap`` on the current RTL (ffdf59f) went from synthesis to GDS by ``make`` in r37, with its logic columns widened from 14 to 20 um (e38270e), since r36's router violations all lay at the ends of one column. The detailed route ended with one marker after its bound of 30 iterations (2 h 20 min), and the ECO swaps took setup from -98.4 to -18.5 ps at SS (runs/r37_wide_columns.rst). Its whole sign-off run (``signoff run --record -j 8``, both modes, on commit 082dc78 with r37's build) ended SIGNOFF FAIL with 24 checks passing and wrote the top's rows in runs/signoff.csv. It failed routing (the router's one marker), slack (setup -18.5 ps at SS on one clock-gate enable; hold -5.3 ps at SS and -14.3 ps at FF on merger lane registers, since the slow-corner hold ECO adds no cells to a route with a marker), electrical (388 pins over the slew limit at SS), clocks (one clock pin at 62.2 ps against 60 ps at TT) and placement, which gives no verdict ('tool:' row); it passed lock, size, design, structure, rtl, equiv, crossings, coverage, bench, mutants, grid, LVS, DRC, gate simulation (20 of 20), parasitics, corners, power, macros, constrained, exceptions, sdc, IR, levels and goals. Each miss has its row in signoff/pending. The build folder was then lost with the machine, and r39 rebuilt both levels from synthesis by ``make handoff`` (a2c6827), repeating r36's partition and r37's top to the figure, so r37's sign-off stands for r39; on r39 the IR sum over both levels passes (2.164% on VDD, 1.813% on VSS). The top's scripted ECO stages for the misses that the threshold-voltage swaps leave (eco_fix, 69131e4) ran once on the top as a trial (r41) and are not in its final layout yet: see Open items and runs/r39_r42_rebuild_and_eco_fix.rst. The figures below name their run; the top's from r33 and r30 are on the RTL before ffdf59f.

r45 repeated the partition's whole sign-off run on r39's layout, on commit 5c7481f, and ended SIGNOFF PASS with 27 checks (setup +0.8 ps, hold +0.2 ps).

r46 ran the reworked eco_fix stages on r44's routed top (commit 2c73ca6). Its whole sign-off run passes slack at every corner in both modes for the first time, and leaves electrical (39 slew pins at SS), clocks (3 pins at 78.5 ps at TT), routing (one marker at ``u_context_ram0``'s south-west corner) and placement ('tool:' row) open; the partition's run repeated on r46's build ended SIGNOFF PASS (runs/r46_r47_eco_fix_and_flow_merge.rst). r47 merged the flow's repeated lines and rebuilt the partition with them to the same bytes.

r48 ran the new eco_fix stages on r46's routed top and stopped with the machine after its slew stage routed clean (34 slew pins left at SS by the flow's extraction). r49 ran the merged top flow to global route. ebc4fa3 then repaired three RTL faults at both levels, so every layout above is of the RTL before it. r50 built the partition on the repaired RTL; its detailed route kept 897 markers, 830 in one box of packed realigner stages, and r51 repeats it with routability-driven placement (runs/r48_r51_rtl_repairs.rst).

r52 built the partition on the repaired RTL with global placement held to 60% density along the east edge, where r50 had packed the realigner's holdback stages; its detailed route ended clean after 10 iterations (37.6 min), and its whole sign-off run failed electrical alone, on 21 scan-enable pins of one 92-load leaf net over the slew limit at SS. r53 (d76a44f) adds the eco_split stages on r52's layout, which cut the loads of the 24 nets over 270 ps into groups behind 66 BUFx6f buffers, route them, route again in a new session and mend hold at FF by swaps. The partition's whole sign-off run on r53 (``signoff run --record -j 4``) ended SIGNOFF PASS with 27 checks: setup +13.7 ps, hold +0.03 ps, 7,870 um2 of cells, 302,030 um of wire, 18.38 mW (runs/r52_r53_partition_closure.rst). The top's r53 route, from r52's saved global route (its checksums held, since the partition's LEF did not change), repeated r52's top route to 56 violations after iteration 12 and then made no progress in iteration 13 for over 30 minutes, with every marker in one box of the channel under ``u_context_ram0``'s south-west corner; it was stopped. The top's timed stages now take the partition's Liberty views among their inputs (683a8d3).

r54 moved the SRAM row off the M5 straps and routed worse, with its markers at both mouths of key bank 0's logic column; r55 centred the row again and ran the pin-edge row cut 5.4 um past each SRAM's ends, which cleared the north mouth and left 76 violations after iteration 9 in the channel below ``u_context_ram0``, and 7 after its guide-tile iterations 10 to 12 (runs/r54_r55_column_mouths.rst); its eco_fix stages had not finished when the session ended.

r56 rebuilt both levels from synthesis at a3b4029 after the build folder was lost with the machine: the partition repeated r53 to the figure and its sign-off ended SIGNOFF PASS again (27 checks); the top repeated r55's route counts to iteration 9 and saved its route with 7 markers in one 0.6 x 2.3 um box beside supply shapes below ``u_context_ram0``, and its eco_fix_slew stage was cut off with the session (runs/r56_rebuild.rst).

r57 rebuilt both levels on f180b15, whose realigner keeps four ESP end records. The partition routed clean and its sign-off ended SIGNOFF PASS (27 checks; setup +16.9 ps, hold +0.6 ps); the top, on r57's partition views and the same floorplan, read 2,272 violations after detailed-route iteration 5 against r56's 372, most of them in the channel below key bank 0's column, and was stopped (runs/r57_esp_end_queue.rst).

.. list-table::
   :header-rows: 1
   :widths: 20 65 15

   * - item
     - state
     - run, commit
   * - bench (``signoff run --only lock,design,bench``), both levels
     - PASS, 10 runs in about 40 s
     - 7aeea4e
   * - coverage, both levels (in CI)
     - top 99.6% of lines and 99.3% of branches, partition 99.4% and 99.0%
     - 76a7794
   * - mutants, both levels (in CI)
     - pass: partition 29 of 30 and 18 of 20 in control logic, top 30 of 30 and 19 of 20; of the four survivors three are killed by unit benches that the check does not run, one has no legal killing test (Open items)
     - signoff --only mutants on the RTL of 7aeea4e
   * - Murphi models (``make model``)
     - pass, 4.8 M and 3.9 M states
     - 2184479
   * - partition, routed and signed off
     - SIGNOFF PASS, 26 checks: slack in both modes at SS, TT and FF (setup +0.8 ps, hold +0.2 ps), electrical, clocks, DRC, LVS, gate simulation, IR drop (0.28%) among them, on the outline of DR-24 (111.024 x 111.240 um); r13 passed on the outline of the RTL freeze (setup +20.8 ps)
     - r36 (rebuilt from synthesis on the RTL of ffdf59f and the flow of 2746875; the same layout and figures as r16), r16, r13
   * - partition scan shift, four-state and divider phase simulations
     - 8 of 8 chains on the routed netlist; PASS (2,026 cycles, no unknown control output after reset); PASS (11,465 checks)
     - r36 netlist and RTL of ffdf59f
   * - partition's earlier routes
     - r09 and r12 ended SIGNOFF OPEN (FF hold in shift, tie and scan enable slews), closed in r12 and r13
     - r09, r12
   * - top floorplan for routability
     - the centre of the SRAM row lacked horizontal tracks (r10); trials went from 52,915 to 2,810 overflowing tracks after four iterations, and the full run routed globally with no overflow after 15 congestion iterations (DR-22)
     - r14, d4ded06
   * - top clock tree and hold repair
     - on estimated wires clk_core 602.4 ps insertion at the top's registers (mean 515.1 ps), partition pins at 249.0 ps on their own trunk, clk_h mean 559.5 ps; setup +20.9 ps and hold +9.6 ps at SS, FF hold -4.2 ps after repair
     - r15 (stages of cbb86d3 on r14's placement)
   * - top on global-route parasitics
     - r14: clk_core insertion 1,078 ps, the clock nets pushed into the north strip by the router (DR-23). r15, clock nets routed first: 621.3 ps (mean 519.1 ps), no overflow after 13 iterations; setup -18.7 ps after setup repair and -80.1 ps after hold repair, hold +9.2 ps (SS) and +3.8 ps (FF)
     - r14; r15 (stages of cbb86d3 on r14's placement)
   * - top scan shift simulation
     - 40 of 40 chains on the netlist after hold repair
     - r14
   * - top on the floorplan of DR-24
     - placed timing-driven (+0.2 ps); after the tree setup +20.1 ps and hold +9.8 ps at SS, FF hold -0.1 ps after repair, clk_core insertion 589.7 ps on estimated wires and 620.8 ps on the clock nets' own global route; its global route and repair are in the next row
     - r17, 40b7844
   * - top global route and detailed route on r17's placement
     - signal nets routed with no overflow after 20 congestion iterations; setup -147.6 ps at SS after repair, FF hold -1.4 ps after repair with 15,307 hold buffers in the layout; the detailed router left 104,165, 72,047 and 71,196 violations in its first three iterations (M2 and M4) and was stopped. Cause: the top tree's skew (registers at 523 to 633 ps), which the tree builder's obstruction-aware mode made; r19 builds the tree without it
     - r18
   * - top tree and hold repair, rebuilt
     - tree without the obstruction-aware H-tree (r19: top registers at 540 to 604 ps on the tree, 523 to 633 ps before); levelled for both corners and hold repair with the kit's hold buffers (r20): 1,985 and 2,211 hold buffers in the tree and FF stages (3,376 and 7,016 in r19), setup +20.2 ps at SS after the tree, clk_core insertion 549.5 ps on estimated wires and 571.7 ps on the clock nets' own global route. Global route: no overflow after 21 iterations, setup -188.5 ps at SS after repair, FF hold +3.7 ps after repair, 5,893 hold buffers in all
     - r19, r20, f7fc3de
   * - top detailed route
     - r21 (r20's global route again, 12 threads): 78,665 to 19,541 violations in iterations 0 to 8, stopped as not converging; 95.3% of the markers after iteration 5 in the channel under the SRAM row (runs/r21_route_drc.png)
     - r21, 8eb4015
   * - top with the RTL change of 707ceeb (r22), and with the channel's rows cut under the SRAMs too (r23, r24)
     - r22: placed +1.7 ps, tree +21.4 ps, 1,661 and 2,341 hold buffers, clk_core insertion 583.7 ps on the clock nets' route, signal route without overflow, -286.6 ps on the merger's paths when its repair was stopped. r23: placed -167.4 ps, clk_core insertion 769.3 ps and clk_core to clk_h crossing -315.6 ps on estimated wires; the floorplan change was taken back (2d3e7f9). r24, the eight rows below the SRAMs' edge kept: clk_core insertion 615.9 ps, setup -45.6 ps after the tree, clock nets' global route overflowing on M5 (390 tracks)
     - r22, r23, r24 (trials, commits 707ceeb, b4a248d, 51495ec)
   * - top on r26's floorplan (every other channel row cut under the SRAMs, merger fenced on the north edge)
     - placed +1.0 ps with 4,795 cells in the channel (7,844 in r22); after the tree setup +21.0 ps, clk_core insertion 566.8 ps; signal route without overflow after 12 extra iterations (1,443 mm); setup +30.2 ps and hold +10.9 ps at SS after repair on the global route (r27 on the floorplan before: -240.1 ps)
     - r25, r26, r27, 097c761
   * - top detailed route on r26
     - 57,627 violations after iteration 0 and 6,633 after iteration 8 (r21: 78,665 and 19,541), none in the channel; they lie in two bands above the key banks, along the SRAM row's top edge and just below the merger's fence, where the merger's unnamed combinational cells, which its fence does not take, pack the rows along its edge (runs/r26_route_drc.png)
     - r26, b803dde
   * - top with the merger's fence by connectivity (r29, r30)
     - 5,186 unnamed cells join the fence and every cell made inside it joins before each legalization; r30 placed +0.8 ps with 130 cells in the rows below the fence (r26: 1,826), +17.3 ps and +10.1 ps at SS after repair on the global route; detailed route 39,146 violations after iteration 0 and 358 after iteration 8, in 53 min
     - r29, r30, d88b486
   * - top GDS and sign-off
     - r28 (trial, r26's route without the ECO stages): sign-off by groups, now superseded. r30 from synthesis by ``make final-top``: final layout with 358 router violations, flow's report setup -71.1 ps and hold -25.9 ps at SS, hold -17.1 ps at FF. Sign-off by groups in both modes: PASS corners, parasitics, sdc, constrained, exceptions, grid, macros, power (171.4 mW), IR (1.47%), size, structure, equiv, rtl, crossings, design, bench, coverage, mutants, gatesim (20 of 20); FAIL slack (setup -69.6 ps, hold -25.9 ps at SS), electrical (396 slew pins), clocks (clock slew 77.9 ps at TT), routing (25 of its 29 items), LVS (50 shorts), record; levels passes after r32; placement no verdict (tool; own check passes); DRC 35 markers in 7 rules, all at the router's violations (234 of 1,170 windows sampled)
     - r28; r30
   * - top flat checks, scan shift
     - scan shift: 40 of 40 chains on r30's final netlist (and on r28's); own checks on the sign-off output: SLVT share 3.8% at the top and 1.4% in total, static IR drop of top plus partition 1.66% on VDD and 1.75% on VSS (both pass); flat timing crashed OpenSTA (segmentation fault) in the top's constraints until f9f922f; since then it runs on r30's sign-off output in both modes at SS and FF (func SS: setup -69.6 ps, hold -25.9 ps, as at the top alone). In shift it read -469.3 ps at SS, the partition chains' scan_in being timed against clk_core into registers on scan_clk; 2746875 traces those chains to their first register inside the partition, and has not been run yet, since no sign-off output of a top exists in this build
     - r30, f9f922f, 2746875
   * - top on a clean route (r33)
     - placed +50.1 ps; after the tree +22.4 ps and hold +10.0 ps, clk_core insertion 544.1 ps; +29.2 ps after repair on the global route; detailed route clean after iteration 12 (36 min, 12 threads); routed -95.7 ps, -70.4 ps after the SLVT swaps; slow-corner hold ECO 79 buffers, router clean after 7 iterations; final setup -70.4 ps and hold +5.5 ps at SS, FF hold -0.1 ps; 58,700 top cells and 12 macros. Sign-off (whole run cut off): routing and LVS PASS; slack, electrical and clocks FAIL (figures above); scan shift 40 of 40 chains on its final netlist; floorplan check passes on its placement
     - r33, 8658a5e, 7e11679
   * - top on the registered selects (r35, r36)
     - r35's build was lost with the machine in its route's iteration 15. r36 from synthesis: 43,276 cells, placed +70.0 ps, after the tree +24.2 ps and hold +10.1 ps (clk_core insertion 536.2 ps), signal nets' global route without overflow after 26 extra iterations, -32.8 ps at SS after repair on one path (SRAM ``u_context_ram1`` into its wrapper's register), FF hold +4.9 ps after the global-route hold stages; detailed route 44,856 violations after iteration 0 and 222 after iteration 11 (about 1 h 50 min, against 36 min for r33's whole route), stopped in iteration 12
     - r35, r36, ffdf59f
   * - top with 20 um logic columns (r37) and a hold-buffer ECO trial (r38)
     - r36's 255 router markers after iteration 10 lay at the two ends of the key bank 0 column (runs/r36_route_drc.png). r37: placed +8.4 ps, after the tree +25.6 ps and hold +10.0 ps (clk_core insertion 552.2 ps), signal nets' global route without overflow after 14 extra iterations (11 min), +30.6 ps after repair; detailed route 38,126 violations after iteration 0, 4 after iteration 16 and 1 after iteration 30 (2 h 20 min, 12 threads); routed -98.4 ps and hold -24.5 ps at SS, -18.5 ps after 405 SLVT swaps; final hold -5.3 ps at SS and -14.3 ps at FF after 452 slower-flavour swaps; sign-off as in the paragraph above; scan shift 48 of 48 chains on its final netlists; own checks in Open items. r38, the slow-corner ECO allowed to add 246 hold buffers on r37's route: 221 router violations left in the merger's fence, not in the flow
     - r37, r38, e38270e
   * - both levels rebuilt (r39), eco_fix stages tried (r40 to r42)
     - r39: ``make handoff`` from synthesis after the build folder was lost, both levels to the figure of r36 and r37 (top: placed +8.4 ps, routed one marker after iteration 30, -18.5 ps after the SLVT swaps). r40: the eco_fix scripts on r39's partition outside its flow, 108 hold buffers routed clean after 3 iterations. r41: the eco_fix stages on r39's top with ECO_FIX=1: 105 slew buffers, setup +5.4 ps, 236 hold buffers on misses that nets without wires inflated, the router's pass at 4,164 violations after iteration 1 and restarted by DRT-1231, stopped. r42: the stages routing each its own edits, on r39's partition, clean after each stage (51 hold buffers in the last)
     - r39 to r42, a2c6827, 69131e4, 9dc1ba0

Each run is recorded in runs/, with its table in runs/runs.rst. runs/signoff.csv holds the sign-off figures of both levels (the partition's from r57, the top's from r46), written by ``signoff run --record``.

Layout pictures
---------------

The picture is the top after placement (run r57, commit f180b15, 445.8 x 253.8 um, made by scripts/layout_image.py), with the four partitions along the south edge, the channel above them at half its rows under the SRAMs, the SRAM row with its 22 um logic columns, the north strip with the merger fenced along its north edge (its combinational cells with it) and the pass-through stages at its ends, and the supply grid hidden. The routed partition (run r57, commit f180b15, M4 to M7) is in runs/letaba_port_final.png, and the routed top (run r46, commit 2c73ca6, on the RTL before ebc4fa3, M2 to M7, signal wires only) in runs/letaba_decap_final.png.

RTL changes after the freeze
----------------------------

RTL freeze is declared at commit 7aeea4e. The partition's RTL has not changed since fadc536. The top's last changes each came from a report of the top's layout: the replay write bank decoded a stage early (c1e2244, a -11.9 ps placement path) and one incrementer per counter (7aeea4e, a -37.7 ps path after the tree). Any later RTL change needs a reason from a report, a review or a failing test. Two have been made since in the top's RTL. 707ceeb merges the ring table answers in ``reg_ring`` with an OR, the replay unit gating its answer with its own acknowledge, because the select from that acknowledge fanned out across the die to the 256-bit read buffer and was the top's worst setup path on r20's global route (-188.5 ps at SS, 132 of 309 failing endpoints). ad492c2 makes the key and lookup units gate their answers the same way, because the key unit's acknowledge then led the top's worst setup path on r26's routed layout (r28, -84.6 ps at SS on 229 endpoints). Three more followed, each from a top sign-off report. 8658a5e registers the key unit's ring answer beside its SRAMs, because the table and bank select fanned out to the 1,024 select inputs along the SRAM row and then crossed the die to the ring's read buffer in one cycle (r30, -69.6 ps at SS). 44c14b1 (merged in ffdf59f) registers the INSERT and DELETE layout select in ``reg_ring``, makes the key unit's beat and answer selects one-hot registers loaded a cycle ahead, and registers the replay unit's ring request, because these four selects led the four setup groups left on r33's final layout (-47.0, -38.5, -32.3 and -70.4 ps at SS). All three are in the top's RTL; the partition's RTL has not changed since fadc536, and its whole sign-off run is repeated with each top change, since sign-off's levels check compares the RTL that the shared bench compiles.

ebc4fa3 changes both levels for three faults found against the interface, the specification and IEEE 802.1AE-2018, each shown by a bench case that fails on the RTL before it: ``ring_request`` (top) loads the read buffer only with an RD_REQ's answer, since every table write reloaded it with zeros or a lookup word and the ring side could sample it while clk_core changed it; ``gcm_sequencer`` (partition) sends an ESP frame whose ciphertext is under 2 bytes MALFORMED with its ICV result not taken, since one byte reached the ICV check and could move the replay window; ``frame_parser`` (partition) sends a MACsec frame MALFORMED when bit 7 or 6 of its SL byte is set, and when it is shorter than its SecTAG, secure data and ICV whatever its lookup (its end record carries the flag, and the end FIFO is two bits wide), since such frames went through as GOOD or NOSA. The partition's RTL therefore changed after fadc536 for the first time, and both levels need a new layout (runs/r48_r51_rtl_repairs.rst).

f180b15 changes the partition's ``realigner``, whose ESP end queue holds four records in place of two, because with four ESP ports a short frame after a longer one left the ends of two frames waiting for the merger, the full queue stopped every input word, and the AES engine lost one accept a pass (``block_cycles`` 14.006 on the bench case ``workload_esp``, which fails before it and passes after it). Both levels need a new layout again (runs/r57_esp_end_queue.rst).

Outlines
--------

The outlines follow from the placed partition at 58% utilization (``make outline``, flow/outline.tcl). At RTL freeze that gave a partition of 110.862 x 111.240 um and a die of 444.528 x 222.480 um, with the four partitions abutting along the south edge, the 84 um SRAM row above them and channels of 11.34 um. The top's global route then showed the north strip too narrow, so the die grows north by 30.24 um (DR-22). The top's detailed router then found the partitions' M5 pins and the SRAMs' M4 pins off its tracks, so the partition's width and the partitions' origin are whole multiples of 0.432 um and the SRAM row starts on a multiple of 2.16 um, with the port strip 1.08 um taller (DR-24): partition 111.024 x 111.240 um, die 445.824 x 253.800 um (aspect 1.76), channel 11.34 um and north strip 41.82 um. ``OUTLINE_CELLS=7013.8 make outline`` repeats the derivation with the cell area of the RTL freeze. The derivation is in the specification (Floorplan, Size), runs/r04_r05_outline_and_top_closure.rst, runs/r14_top_floorplan.rst and runs/r15_top_route.rst.

Open items in detail
--------------------

Four mutants survive the top bench, which is the bench that sign-off's mutants check runs. Three of them are now killed by unit benches (``make unit``), each seen to fail with the mutation applied to a copy of the RTL and to pass on the RTL itself. Sign-off does not count them, since its check runs only the top bench, so its survivor count is unchanged (``signoff run --only mutants`` on both levels passed again on the RTL of 2c8e3ff).

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - mutant
     - what it changes
     - killing test
   * - realigner.v:72, ``~esp_end_stage`` stuck at 1
     - a one-word ESP frame taken in the cycle its end record is pushed loses that record when the end FIFO is full
     - tests/unit/realigner_stream_tb.v (``FAIL frame 4 byte 0``)
   * - mac_ingress.v:77, ``fifo_valid`` stuck at 1 in ``advance``
     - 16 beats held behind a stalled parser instead of 17
     - tests/unit/mac_ingress_stall_tb.v (``FAIL stall 0``)
   * - aes256_ctr.v:211, ``state_late`` stuck at 1 out of reset
     - a block's result valid 27 cycles after its accept instead of 28
     - tests/unit/aes256_ctr_latency_tb.v (``FAIL block 0``)
   * - realigner.v:157, the end FIFO's reset lost (top, port 2)
     - a stale end record after a reset of one clk_core cycle
     - none: the fault needs an ESP last word accepted on the final reset edge, and the sequencer's valid is low from the second reset edge on, so any reset of 2 or more cycles clears it. The realigner bench fails with a 1-cycle reset and passes with 2 and 64; the specification requires 64

The top bench cannot see the first of these, since the sequencer never sends two ESP last words in consecutive cycles. The specification now states the AES result latency and the 17 beats that the ingress holds, which the second and third tests check.

Other open items, each also in signoff/pending where sign-off can name it:

* No top layout of the current RTL has finished. The last finished one is r46's (commit 2c73ca6), which holds the read-buffer fault that ebc4fa3 repaired. r57 built the current RTL on r55's floorplan, and its detailed route was stopped at 2,272 violations after iteration 5 (runs/r57_esp_end_queue.rst).
* r46's top sign-off: 39 pins over the 0.32 ns slew limit at SS, 25 at TT and 53 at FF (placement's repair buffers driving one load 75 to 101 um away, and three BUFx24 high-fanout nets); clock slew 78.5 ps at TT against 60 ps on 3 pins of one scoreboard leaf, whose BUFx12f repeater did not bring it down; one router marker, net ``_13562_`` round ``u_context_ram0``'s south-west corner. eco_fix_slew now splits a marker's net at the macro corner (r46's trial outside the flow routed clean in 2 iterations) and sizes, buffers, splits or widens signal nets over 288 ps; neither has yet run to a sign-off. The placement check stays a 'tool:' row (check_placement's range error on the top's cut rows).
* Flat timing on r46's sign-off output (scripts/own_checks.sh): clk_core insertion 599.3 ps against 595 ps; hold -2.9 ps at FF on a partition output into the top's ``out_data[241]``; in shift, hold -32.1 ps at SS into the partitions' chain 7 and scan_clk skew 324.1 ps (342.4 to 666.5 ps), since the top's scan_clk ran through placement's repair buffers. The eco_fix_shift stage builds a scan_clk trunk and balances it at FF; it has not yet run to a sign-off. The flat timing check counts scan_clk's skew since 9aa471c and has not yet run on a sign-off output since.
* The top's detailed route gathers its markers at the two mouths of key bank 0's logic column, at the ends of ``u_context_ram0``'s pin edge (r30, r36, r46 to r55). With the pin-edge row cut run 5.4 um past the SRAMs' ends (r55, fc3ee9d), the north mouth cleared and 76 violations were left after iteration 9, most in the channel below that SRAM; r55's guide-tile iterations 10 to 12 took them to 7 (runs/r54_r55_column_mouths.rst). On r57's partition views the same floorplan read 2,272 after iteration 5, about 1,800 of them in the channel at x 200 to 225 um between the column's south mouth and the SRAM's corner, above ``u_port1``'s north pins (runs/r57_esp_end_queue.rst). No fix for that stretch of channel has been tried.
* About 272,000 placed cells against about 120,000 (4 x 53,621 in the partition, r57; 58,551 at the top, r44).
* On the floorplan of DR-24 the top places timing-driven only, since its routability-driven placement did not converge (GPL-1010 after 22 rounds of cell inflation, r17). A partial placement blockage makes the global placer diverge when fences are present (r25: it counted the blockage's area into every fence).
* The global-route hold stages of both levels repair with plain buffers only.
* The partition's setup margin at sign-off is +16.9 ps and its hold margin +0.6 ps (r57): the hold swaps of eco_hold, eco_slew and eco_split_hold each stop at a slack of 0 at FF.
* An ECO stage's router that stops on DRT-1231 is called again in the same session, and on the partition that route held 417 markers on r53 and r56 and 226 on r57, which a router in a new session did not find. The partition's eco_split_route stage routes again in a session of its own; the top's ECO stages still restart in the same session.
* Still repeated in the flow: the eco_fix stages' own session opening, open-net check and reading of the slew report (flow/eco_fix_lib.tcl, flow/letaba_decap/eco_fix_slew.tcl), the hold swaps of eco_hold, which step one flavour slower and stop at the first cell swapped on each path, and the two levels' supply grids.
