r46 and r47: the eco_fix stages on r44's top, and the flow's repeated lines merged
==================================================================================

Figures are at SS with the slow RC unless said; "routed" is the flow's extraction of the detailed route read back as SPEF.

r46: the eco_fix stages on r44's routed top
-------------------------------------------

``make final-top ECO_FIX=1`` on a copy of r44's build (branch r46, 8 threads a stage). The top's constraints changed after r44 only in a comment (the MAC multicycle's covering checks), so the copy's stage checksums from placement to eco_slew were written anew without a rerun. The stage checksums of eco and the eco_fix stages include the changed eco_fix_lib.tcl, so eco ran again; it adds no cells while the route stage's marker remains, and its layout did not change.

Causes read on r44 before the run:

* Clocks. The 5 clock pins over 60 ps at TT hang on four leaf nets that their leaf buffer drives over 75 to 110 um: ``clknet_leaf_57_clk_core_regs`` (13 scoreboard registers spanning 101 um, three of them at 79.4 ps), ``clknet_leaf_8_clk_core`` (2 sinks over 110 um, the clock gate ``u_reg_ring.u_request.u_buffer_gate`` at 96 ps at TT in the flow's reading), ``clknet_leaf_101_clk_core_regs`` and ``clknet_4_6_0_ring_clk_regs``. Three drivers were BUFx16f and one BUFx24 already, so a larger driver alone could not bring the far pins under 60 ps.
* Routing. The marker is a 15 nm M2 spacing between net ``_13562_`` and ``u_context_ram0``'s obstruction. The net runs from ``_49325_`` (202.7, 159.0 um), west of the SRAM, to ``_49326_`` (226.9, 125.8 um), under its south edge, and drops from M3's last track before the SRAM (29 nm from its edge) to M2 there. Of the 15 nets with M2 within 80 nm of that edge, only ``_13562_`` used that track inside the SRAM's span.
* Electrical. scripts/slew_nets.tcl on r44's final layout: 22 nets over 320 ps at SS, 15 of them placement's repair buffers (BUFx2 and BUFx3) driving one load 75 to 101 um away, 4 the global-route repair's, 3 of them BUFx24 driving 57 to 63 loads. At FF 12 nets, mostly the high-fanout ones.
* Hold. Sign-off's misses at SS (9 endpoints, -1.0 ps) and FF (9, -3.0 ps); the shift misses are endpoints of the func ones.

The stages as run (commit 2c73ca6):

* eco_fix_slew: clock pins over 57 ps at TT get the next larger driver, and where a pin still misses, a BUFx12f halfway between the leaf driver and the far sinks drives them and the sinks within 15 um. The route stage's marker net is routed again with an M2 blockage beside the marker.
* eco_fix_setup: setup repaired at SS only where it misses; the hold endpoints within 3 ps at SS listed, with their setup slack.
* eco_fix: a BUFx2 before each listed SS endpoint with 30 ps of setup, then hold repair at FF with a 2 ps margin, and the last marker's net routed again behind an M2 blockage along the SRAM's whole west edge.
* eco_fix_shift: hold repair at FF in shift.

Each stage legalizes its cells with every other cell locked and routes what it changed, with every scan-enable net and the nets of earlier DRT-1231 pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - edits
     - detailed route
     - after it
   * - eco_fix_slew, first attempt
     - repair_design at 290 ps: 27 buffers in 65 nets; 4 clock drivers to BUFx24; 4 clock repeaters
     - DRT-1231 on the scan inputs of ``u_merger.g_lane[0].u_lane.g_slot[0].data[112]`` and ``g_lane[1] ... data[30]``, nets that kept their wires, each restarting the router (15 min an attempt); then 1,179 violations from iteration 6 to 12, most on M2 and M3 beside the SRAM row's south-west corner. The stage then stopped on an escaped net name in its report, before saving
     - not kept
   * - eco_fix_slew
     - no signal repair; 4 clock drivers to BUFx24, 4 clock repeaters; the marker net routed again, M2 blocked 3 um either side of the marker
     - 202 nets (189 scan-enable, the 2 DRT-1231 nets of the first attempt at once): 6,232, 1,047, 365, 80 and 23 violations after iterations 0 to 4, 1 from iteration 8 (30 min); no stop
     - setup -1.7 ps, hold -0.5 ps at SS; the marker 20 um further south on the same edge (206.159, 135.918 um)
   * - eco_fix_setup
     - 1 cell sized up; 7 hold endpoints within 3 ps at SS, the worst ``u_merger.fab_tdata[203]`` at -0.47 ps with 286.8 ps of setup
     - 193 nets, 1 violation (18 min)
     - the marker at (206.159, 144.441) um
   * - eco_fix
     - 7 BUFx2 for the SS list, 65 hold buffers at FF (63 endpoints; -2.9 ps before); M2 blocked along the SRAM's whole west edge
     - 333 nets, 2 violations on one spot
     - the marker on M4 at (206.165, 135.024) um, 9 nm from the SRAM's M4 obstruction
   * - eco_fix_shift
     - 50 hold buffers at FF in shift (-4.3 ps before)
     - 291 nets, 2 violations on one spot
     - the marker on M4 at (206.165, 138.384) um; the flow's final report: setup +8.0 ps and hold +2.8 ps at SS, setup +208.4 ps and hold +2.0 ps at FF

The first attempt's two DRT-1231 pins were copied from its log into the list of stopped pins (reports/drt1231_pins.txt) that the later attempt reads, since the stage writes that list itself only from this commit on.

The marker thus moves with each blockage: it follows ``_13562_`` around the SRAM's south-west corner, and the router keeps the net on the tracks nearest the SRAM. A trial outside the flow on eco_fix's layout split the net with a buffer at the corner (``mk_exp``, below).

``mk_exp`` (a script in the run's scratch folder, not in the flow) read eco_fix's layout, put a BUFx4 for ``_49326_/C`` at the SRAM's south-west corner (placed at 203.526, 126.090 um), took the wires of ``_13562_`` and the new net, and routed them again at 6 threads: 30 violations after iteration 0, 1 after iteration 1 and none after iteration 2. Its timing was not read. Split at the corner, the net no longer follows the SRAM's edge, so this is the fix to take into the flow's eco_fix_slew, in place of the blockages.

Sign-off of r46
~~~~~~~~~~~~~~~

``signoff run signoff/letaba_decap.toml --record -j 8`` on commit 2c73ca6 with r46's build, 81 min beside the partition's run and CI: SIGNOFF FAIL with 22 checks passed. The worktree it ran in has no copy of the locked limits beside it, so lock read N/A there; `signoff run --only lock` passes in the main checkout.

.. list-table::
   :header-rows: 1

   * - Check
     - r46
     - r44
   * - slack
     - every item passes, setup and hold at SS, TT and FF in both modes; the check failed only on the pending row that no miss now matches, and the row is removed
     - hold -1.0, -0.1 and -3.0 ps
   * - electrical
     - open: 39, 25 and 53 pins over 0.32 ns at SS, TT and FF, worst 0.422 ns at ``_64296_/B``
     - 64, 87 and 163
   * - clocks
     - open: 3 of 12,054 clock pins over 60 ps at TT, 78.5 ps at ``u_reg_ring.u_scoreboard.g_port[3].index1[8]``
     - 5 pins, 79.4 ps
   * - placement
     - open ('tool:' row): check_placement's range error (911 >= 518)
     - the same
   * - routing
     - open: one marker, an M4 spacing and end-of-line pair between ``_13562_`` and ``u_context_ram0`` at (206.169, 138.396) um
     - one M2 marker on the same edge
   * - levels
     - failed while the partition's repeated run had its folder emptied; ``--only levels`` passed once that run ended
     - the same
   * - DRC, LVS, IR, power (97.7 mW), rtl, equiv, gatesim (20 of 20), mutants, crossings, goals and the rest
     - pass
     - pass

The partition's whole run was repeated on its GDS, which r46's ``make`` had streamed again: SIGNOFF PASS, 26 checks (setup +0.8 ps, hold +0.2 ps, 18.443 mW), the same figures as r36.

The clock repeaters cleared two of the four long leaves; the three scoreboard pins behind ``clknet_leaf_57_clk_core_regs`` stayed at 78.5 ps with a BUFx24 driver and a BUFx12f repeater, and why has not been read. The signal slew left to the repair before routing fell from 64 to 39 pins at SS with the hold and clock edits alone.

Flat timing over both levels on this output (scripts/own_checks.sh, partition from r46's build): func at SS setup +0.8 ps and hold +2.8 ps, at FF hold -2.9 ps, in shift at SS hold -32.1 ps into the partitions' chain 7 (DR-27), on ``u_port1/u_realigner.out_data[113]`` into the top's ``out_data[241]``, a path that the partition's views read as met. clk_core over both levels 599.3 ps of insertion (a miss) and 86.7 ps of skew at SS; every core-to-divided crossing within 60 ps (48.9 ps at SS, -43.4 ps at FF).

While sign-off ran, ``make runs/letaba_decap_final.png`` in r46's worktree without ``ECO_FIX=1`` made the final stage again from eco_slew, so the build's final database was r44's for a time. Sign-off had copied r46's database into its own folder at its start. The picture in runs/ is drawn from that copy, and ``ECO_FIX`` is now on by default, so that a plain ``make`` takes the top's final layout from eco_fix_shift.

Next, in one rebuild of the top on the merged flow (r47): split the net of a marker at a macro's corner in eco_fix_slew, build the tree to a leaf slew target, lower the placement repair's wire length at the top so that no repair buffer drives 75 um or more, write the partitions' shift insertion with their views and balance scan_clk's branch to the clk_h mux against it (DR-27), and leave the flow margin for the 2.9 ps of flat hold at FF.

r47: the flow's repeated lines merged
-------------------------------------

The shared procedures and what r47 showed on the partition are in runs.rst (Open items in detail). In short: ``make final-port views-port`` from synthesis with the merged flow (branch r47, 8 threads, 70 min) gave a final DEF, netlist, LEF and three Liberty views identical byte for byte to r39's partition.
