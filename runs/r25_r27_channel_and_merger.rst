r25 to r27: the channel at half density and the merger on the north edge
========================================================================

Level ``letaba_decap``, RTL of 707ceeb (r22's synthesis and scan netlist), 8 threads unless said. All figures are at SS with the slow RC unless said; "before repair" and "after repair" are on the signal nets' global route (flow/letaba_decap/grt.tcl).

Two causes were read from r21 and r22. r21's detailed router left 95% of its violations in the 11.34 um channel between the partitions and the SRAM row, which r20 had filled with 10,081 cells. On r22's global route, before repair, clk_h missed by 1,046.0 ps: the merger's lanes sat near their partitions' pins, 1,000 of the merger's cells in the channel, and the lane choice ran from a lane's answer pointer (``u_merger.g_lane[0].u_lane.answer_read``) through the grant to the 4:1 word select and the fabric registers in 2.42 ns against clk_h's 1.78 ns, 1.0 ns of it in long-wire buffers. The specification's floorplan puts the merger and the clk_h domain in a strip along the north core edge, and plans the channel for wires.

r25: placement trials
---------------------

Each from r22's scan netlist, floorplan to placement, judged after placement (``place.tcl``, timing repair included). Channel cells are the standard cells placed between y 116.10 and 127.44 um under the SRAM row's span (x 73.5 to 372.5 um), counted by a script on ``place.odb``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the floorplan of DR-24
     - Placement
     - Channel cells (um2)
   * - r22 (reference)
     - none
     - +1.7 ps
     - 7,844 (1,537), 1,000 of the merger
   * - r25a
     - partial placement blockage over the channel (``create_blockage -max_density 30``) and the merger fenced in a 280 x 12.96 um strip on the north edge
     - diverged (GPL-0307): the placer counted the blockage's 2,445.5 um2 as fixed area inside every fence, the merger fence at 99.3% utilization and the pass-through fences' overflow stuck at 1.2449
     -
   * - r25b
     - as r25a, the fence 25.92 um tall
     - diverged (GPL-0307), pass-through fences again stuck at 1.2449
     -
   * - r25c
     - the merger fence alone (280 x 12.96 um), 4 threads
     - +13.6 ps
     - 7,365 (1,249), none of the merger
   * - r25d
     - every other channel row cut under the SRAMs and their 1 um halo, alone, 4 threads
     - -40.5 ps
     - 4,013 (830)

r26: both changes (commit 097c761)
----------------------------------

Every other channel row is cut under the SRAMs (21 of the 42 rows), the first row along the partitions' edge kept, and the merger is fenced on the north core edge (280 x 12.96 um, centred over the fabric pins). ``runs/letaba_decap_place.png`` is r26 after placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - r26
     - r22 (floorplan of DR-24)
   * - placement
     - +1.0 ps; 4,795 channel cells (871 um2)
     - +1.7 ps; 7,844 (1,537 um2)
   * - tree (``cts``)
     - setup +21.0 ps, hold +10.0 ps; clk_core insertion 566.8 ps (mean 517.3 ps), clk_h 533.3 ps; 1,116 hold buffers
     - +21.4 ps; 575.8 ps (mean 519.3 ps), clk_h 621.9 ps; 1,661
   * - FF hold (``hold``)
     - 1,519 hold buffers
     - 2,341
   * - clock nets' global route (``grt_clock``)
     - setup +74.0 ps on estimated signal wires; clk_core insertion 551.0 ps
     - 583.7 ps
   * - signal nets' global route (``grt_signal``)
     - no overflow after 12 extra iterations, 1,443 mm of wire, in 12.5 min
     - no overflow after 22, 1,747 mm, in 48 min
   * - before repair
     - clk_core -336.6 ps (TNS -61.5 ns), clk_h -5.7 ps (``fab_tkeep``)
     - clk_core -763.6 ps, clk_h -1,046.0 ps (TNS -453.8 ns)
   * - after repair (``grt``)
     - setup +30.2 ps, TNS 0; hold +10.9 ps; in 7 min (631 repair buffers, 223 hold buffers)
     - -240.1 ps at the 1,500-iteration bound (r27); r22's own repair was stopped at -286.6 ps
   * - crossings after repair
     - clk_core to clk_h -81.3 ps, clk_h to clk_core -111.1 ps on four register pairs (limit 60 ps)
     - +72.0 ps and -220.6 ps (r27)
   * - top cells after repair, taps left out
     - 58,486, 2,853 of them hold buffers
     - 68,726 in r20

The repair met its 30 ps margin with no failing endpoint. The worst paths after it are a hash lookup register pair, the partitions' scan outputs and the pass-through inputs, all at +30 to +31 ps.

r27: r22's route with the bounded repair, stopped
------------------------------------------------

r22's stages up to the signal route, run on with the repair bounded at 1,500 iterations (commit 6e2231b): setup -240.1 ps (TNS -15.4 ns) and hold +10.1 ps after repair, then the detailed router (12 threads) had 77,700 violations at 80% of its first iteration, the count of r21. It was stopped when r26's repair met timing, and its database is not used.

r26's detailed route
--------------------

The route stage of b803dde (``-droute_end_iter 8``, which ran iterations 0 to 8, 12 threads, 8 to 17 min each) on r26's global route after the hold stages. Violations after each iteration, with r21's (the floorplan before r26) below them:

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
   * - r21
     - 78,665
     - 40,335
     - 37,761
     - 25,271
     - 22,699
     - 21,676
     - 20,795
     - 20,272
     - 19,541

The router's report after iteration 5 (``reports/route_drc.rpt-5.rpt``, 8,853 markers, counted by their centres) has none in the channel. 8,627 lie in the north strip, 134 between the SRAMs and 92 in the merger's fence; 8,151 of them in x 200 to 275 um and y 200 to 250 um, above the key banks and below the merger's fence. By layer: M2 3,793, M4 2,135, M3 1,945, the rest on M5 and above and on vias. Between the SRAM row's top edge (y 211.44 um) and the fence (y 240.30 um) over x 200 to 275 um, ``grt_shift.odb`` holds 5,459 cells in 782 um2 of cell area (2,165 um2 of rows), 557 of them ``u_reg_ring`` registers (the 256-bit read buffer among them) and 3,401 unnamed combinational cells, with 580 repair buffers, 330 long-wire buffers and 304 hold buffers. That is where the three 256-bit table answers meet the read buffer's merge, by the key and context SRAMs whose data they carry. The specification's floorplan puts the ring at the west end.

The route was saved with 6,633 violations after iteration 8 (``FLOW-MISS``). runs/r26_route_drc.png draws its final markers (red) over the routed cells: they lie in two bands over x 200 to 265 um, one along the SRAM row's top edge and one just below the merger's fence. Counted on ``route.odb``, the 5.3 um below the fence over x 200 to 270 um hold 1,826 cells (245 um2 of cells in 371 um2 of rows, 66%), and the 5 um below that 301 cells (9%); over x 100 to 170 um the band below the fence holds 1,341. Of the 1,826, 226 are hold buffers and 1,125 carry synthesis's generic names (``_N_``), 866 of those with a net straight to one of the merger's named cells (a script over the band's cells and their nets). The fence takes its members by name (``u_merger.*``), which finds the merger's 3,323 registers and named cells but not its combinational cells, which synthesis leaves unnamed (the merger has 7,398 cells after synthesis). So the placer packs the merger's logic, and the buffers that repair adds to it, into the rows along the fence's edge. The next step is a fence whose members are found by connectivity (the combinational cells between the merger's registers), with the repair and hold buffers made on its nets added to its group before each legalization.

.. image:: r26_route_drc.png
