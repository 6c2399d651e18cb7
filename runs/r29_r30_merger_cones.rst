r29 and r30: the merger's fence by connectivity, and the top to GDS
===================================================================

Level ``letaba_decap``, 8 threads, the route at 12. All figures are at SS with the slow RC unless said. "Before repair" and "after repair" are on the signal nets' global route (flow/letaba_decap/grt.tcl), "routed" is the flow's extraction of the detailed route read back as SPEF, and "final" is the flow's report on the filled layout, one corner a session.

r26's detailed route left its violations in two bands. The larger lay just below the merger's fence: its members were taken by name, which leaves out the merger's combinational cells, since synthesis names only its registers, so the placer packed 1,826 cells into the 5.3 um of rows along the fence's edge (66% dense). Three changes went into the flow (d88b486):

* The fence also takes every unnamed cell whose loads, or whose drivers, are all fence members, repeated until none joins. That is 5,186 cells, and the fence's cells then cover 1,872 um2, 52% of its area.
* Before each legalization of the top, an ungrouped cell that lies inside a fence joins that fence's group, since the tree, the repairs and the hold stages make their buffers in no group and the legalizer moved those made inside the fence out to its edge. In r30 placement added 808 cells so, the tree stage 892 and 699, the FF hold stage 364, the repair on the global route 21 and 81, and the global-route hold stages 821 and 3.
* The repair on the global route frees the scan controls, as placement does, because the scan enable's leaves held most of r26's slew misses there.

With the RTL of ad492c2 the key and lookup units gate their ring answers at the source (the reason is r28's worst setup path), and with d88b486 ``ds1`` of the clk_h divider's synchroniser is no longer made a scan flop (below).

r29 ran these changes up to the global route without the ``ds1`` fix and was then stopped, so that r30 could start from synthesis with it. r30 is the first top run in which ``make`` reaches the GDS (commit 967c222 for the stages after routing).

.. list-table::
   :header-rows: 1

   * - Stage
     - r30
     - r29
     - r26 (fence by name)
   * - placement
     - +0.8 ps; 130 cells below the fence (3% dense), 4,687 in the channel
     - +2.1 ps; 171 (5%)
     - +1.0 ps; 1,826 (66%), 4,795
   * - tree (``cts``)
     - setup +20.2 ps, hold +9.5 ps; clk_core insertion 527.2 ps; 1,485 hold buffers
     - +19.8 ps, +9.8 ps; 540.6 ps; 1,543
     - +21.0 ps, +10.0 ps; 566.8 ps; 1,116
   * - FF hold (``hold``)
     - -1.8 ps after 912 hold buffers
     - -1.6 ps, 904
     - 1,519
   * - signal nets' global route
     - no overflow after 13 extra iterations, 1,424 mm
     - 1,408 mm
     - 12 iterations, 1,443 mm
   * - before repair
     - -844.6 ps (512 slew nets repaired with 782 buffers)
     -
     - -336.6 ps
   * - after repair (``grt``)
     - setup +17.3 ps, hold +10.1 ps
     - +30.0 ps, +10.0 ps
     - +30.2 ps, +10.9 ps
   * - FF hold and shift stages
     - 1,076 and 12 hold buffers; FF hold +4.5 ps
     -
     -
   * - top cells after the global-route stages, taps left out
     - 59,341, 3,567 of them hold buffers
     -
     - 58,486, 2,853

Detailed route
--------------

The route stage (``-droute_end_iter 8``, iterations 0 to 8, 12 threads) took 53 minutes, its last five iterations about 2 minutes each.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - r30
     - 39,146
     - 10,861
     - 8,228
     - 2,243
     - 1,075
     - 809
     - 603
     - 475
     - 358
   * - r26
     - 57,627
     - 24,348
     - 20,807
     - 12,178
     - 9,969
     - 8,853
     - 7,848
     - 7,294
     - 6,633

None of the 358 are left below the merger's fence or along it. They lie at the two mouths of the 16 um logic column between ``u_key_dist.u_key_ram0`` and ``u_key_dist.u_context_ram0`` (x 190 to 230 um): 201 in and beside the channel below it and 159 along the SRAM row's top edge (runs/r30_route_drc.png). By type: 151 end-of-line keep-outs, 131 shorts, 58 spacing and 18 cut spacing; by layer: 172 on M2, 91 on M4, 47 on M3.

r31 (trial) ran the same route stage on r30's database after the global-route stages with the bound raised to 30 iterations, at 8 threads. Its first nine iterations repeated r30's counts exactly, and it reached zero in iteration 22, after 87 minutes on a loaded machine:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 9
     - 10
     - 11
     - 12
     - 13 to 15
     - 16 to 18
     - 19
     - 20, 21
     - 22
   * - r31
     - 159
     - 64
     - 44
     - 39
     - 36
     - 6
     - 3
     - 2
     - 0

After iteration 15, all but three of the 36 lay in one spot, x 205 to 208 um and y 122 to 128 um, in the channel just below the west corner of ``u_key_dist.u_context_ram0``, where its M4 read-data pins meet the logic column and the channel. The router's later iterations cleared them. The top's bound is now 30 iterations (Makefile), so the next run of ``make`` routes the top again. On r31's clean route the flow's extraction reads much what it read on r30's:

.. code-block:: text

   eco_setup_unrepaired: slow setup wns -105.8 tns -2968.3, slow hold wns -33.6 tns -2519.6
   eco_setup_unrepaired: clock clk_h slow sinks 397 insertion 595.1 mean 580.6 min 568.7 skew 26.4 ps
   eco_setup: slow setup wns -70.9 tns -2242.1, slow hold wns -33.4 tns -2498.1

So the route's violations were not what held the timing back, and the ECO stage's hold buffers and a router pass, which a clean route now gets, were not run on it in this work.

Timing after routing
--------------------

.. code-block:: text

   eco_setup_unrepaired: slow setup wns -95.4 tns -2858.0, slow hold wns -34.3 tns -2641.3
   eco_setup_unrepaired: clock clk_core slow sinks 10998 insertion 542.9 mean 514.5 min 266.8 skew 276.1 ps
   eco_setup_unrepaired: clock clk_h slow sinks 397 insertion 595.7 mean 581.2 min 569.3 skew 26.4 ps
   eco_setup_unrepaired: crossing clk_core to clk_h slow register pairs 348 capture minus launch up to -29.0 ps
   eco_setup_unrepaired: crossing clk_h to clk_core slow register pairs 4 capture minus launch up to -152.4 ps
   eco: 10 cells swapped to SLVT in 1 paths
   eco_unrepaired: fast setup wns 112.0 tns 0.0, fast hold wns -27.9 tns -2880.5
   FLOW-MISS: 358 routing violations after the route stage, so the ECO adds no cells
   eco: 111 cells swapped to a slower flavour for hold in 111 paths
   final_slow: slow setup wns -71.1 tns -2192.3, slow hold wns -25.9 tns -1779.9
   final_fast: fast setup wns 112.0 tns 0.0, fast hold wns -17.1 tns -2370.2

Between the global route and the detailed route the clk_h tree grew by 56 ps at SS (its mean from 530.6 to 581.2 ps) and clk_core by 19 ps (495.1 to 514.5 ps), so the hold of the clk_core to clk_h paths in the merger falls to -34.3 ps at SS. The slow-corner ECO stopped after its first path: once that path's cells were SLVT, its loop found nothing more to swap on the same path and ended, which leaves setup at -71.1 ps. Since the route kept violations, the top's ECO stage (967c222) added no hold buffers, and the fast-corner swaps of ``eco_hold`` ended on a path with no slower flavour left, at -14.9 ps.

The scan flop on the divider's synchroniser
-------------------------------------------

Sign-off's gate simulation of r28's final netlist failed the divider test. Reading the simulation against the synthesised netlist's showed two causes. The bench compared ``pt_out`` with ``pt_in`` during scan shift, when both pass-through stages, as scan flops, carry chain data (the bench is changed, a3d69ee). Behind that, synthesis names ``ds1`` after the partition pin that it drives (``part_div_sync``), so the scan exclusion list missed it, and as a scan flop it loaded the five dividers with the last chain bit after shift (seeds 2 and 3 failed with ``mac_tready`` moving off a clk_q edge). The list now names it, and scripts/check_floorplan.tcl walks each plain flop's data cone and fails on a scan flop in it: it fails on r28's database and passes on r30's (16 flops kept plain, 15 before).

Sign-off of r30
---------------

``signoff run`` on the final layout of ``make final-top``, in four groups side by side, each with an output folder of its own (``--only timing,layout``, ``logic``, ``function,project`` and ``decks``), so every run is partial and gives no verdict. Both modes, func and shift, at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - grid, macros
     - pass
   * - power, IR drop
     - pass: 171.4 mW on the workload at TT (each partition at the 18.44 mW of its own run); static drop 1.38% on VDD and 1.47% on VSS, at most 2%
   * - size, structure, equiv, rtl, crossings
     - pass; crossings 9 of 9 items with the top's new ``[[crossing]]`` entries, none of 7,513 crossings unlisted
   * - lock, design, bench, coverage, mutants, goals
     - pass
   * - gatesim
     - pass, 20 of 20 items, the divider test from every start included
   * - slack
     - fail, 27 of 36 items: setup -69.6 ps at SS on 111 endpoints (func), from ``u_key_dist.ring_table`` to ``u_reg_ring.read_buffer[6]``; hold -25.9 ps at SS (149 endpoints), -22.8 ps at TT and -17.1 ps at FF (376), on the merger's clk_core to clk_h paths; output setup -66.0 ps on four ``scan_out`` ports; in shift, hold -13.2 ps at FF (190 endpoints) and -0.7 ps at TT on one
   * - electrical
     - fail: 396 pins over 0.32 ns of slew at SS (worst ``wire20244/A``, 0.568 ns), one output 0.5 fF over its capacitance limit
   * - clocks
     - fail on clock slew alone: 77.9 ps at TT on seven merger clock pins (at most 60 ps); the port registers pass, the worst of 1,052 on clk_core 17.5 ps from the mean at SS, 21.1 ps at TT and 24.3 ps at FF
   * - routing
     - fail, 4 of 29 items: no open net, the rule items list the router's violations (364 markers)
   * - lvs
     - fail, 6 of 7 items: 50 shorts, one of them to VDD and one to VSS
   * - placement
     - error: check_placement stops with a range error (913 >= 518) and gives no verdict; scripts/check_legal.tcl passes on the final database (1,113,916 cells)
   * - levels
     - fail: the partition's whole run (r16) predates top-level RTL changes that the shared top bench compiles; after the partition's whole run was repeated on the current RTL (r32, SIGNOFF PASS), ``--only levels`` passes
   * - record
     - error: runs/signoff.csv has no row for the top, which only a whole run writes
   * - drc
     - fail, 3 of 10 items: 35 markers in seven M4, M5, V4 and V5 spacing rules, all at x 200 to 207 um where the router left its violations, on 234 of the die's 1,170 windows (the check samples them); 146,032 markers in 17 rules that stock blocks break too are not judged

The worst setup path runs from ``u_key_dist.ring_table`` (clocked at 0.543 ns) through an inverter with 30 loads and three buffers to the 256 answer selects, then across the die to the OR in front of the read buffer, arriving at 1.399 ns. The read buffer's clock comes through its clock gate from a branch of the tree that reaches it at 0.374 ns after the edge, about 165 ps before the launching register's clock.
