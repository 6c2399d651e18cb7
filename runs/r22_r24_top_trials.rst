r22 to r24: the table answers' merge, and the channel's rows cut under the SRAMs
=================================================================================

Level ``letaba_decap``, trials in a build folder of their own, by the stage scripts of the flow in order (3 threads, 8 from r23's tree on), while r21 held 12 threads.

r22: the RTL change of 707ceeb on the floorplan of DR-24
---------------------------------------------------------

The replay unit's ring answer is zero outside its acknowledge, and ``reg_ring`` merges the table answers with an OR (the RTL freeze section of the README gives the reason). Synthesis, scan, floorplan, placement, tree, FF hold stage, the clock nets' global route, the signal nets' global route, and repair on it; stopped during that repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - r22
     - r20 (same flow, RTL before 707ceeb)
   * - placed, at the tree stage's start (SS, estimated wires)
     - +1.7 ps
     - +0.2 ps (r17's placement)
   * - tree, setup after repair (SS)
     - +21.4 ps
     - +20.2 ps
   * - hold buffers, tree stage and FF stage
     - 1,661 and 2,341
     - 1,985 and 2,211
   * - clk_core insertion on the clock nets' own global route
     - 583.7 ps
     - 571.7 ps
   * - crossings there, clk_core to clk_h and clk_h to clk_core
     - +69.4 and -215.9 ps
     - -48.4 and -171.7 ps
   * - signal nets' global route
     - no overflow after 22 iterations, 1,747 mm
     - no overflow after 21 iterations, 1,620 mm
   * - setup on that route, before repair and at the start of timing repair
     - -1,046.0 and -675.0 ps
     - -762.1 and -383.5 ps
   * - setup when the repair was stopped (r20: at its end)
     - -286.6 ps after 2,800 repair iterations, on ``u_merger.fab_tdata``, TNS -19,968 ps
     - -188.5 ps on ``u_reg_ring.read_buffer``, TNS -17,290 ps

The change's own figure after repair is not measured, since the repair was stopped while the merger's paths were the worst. Before repair, on the global route's unbuffered wires, the read buffer's worst input read -763.6 ps in r22 and -492.2 ps in r20 (252 and 256 of its 256 inputs failing). In r22 that path runs from ``rc_tbl_ack`` through the gate that now zeroes the answer beside the replay unit, and then over an unbuffered wire across the die (618.5 ps in one NOR2x1 stage at 722 ps of slew), which repair would buffer; the select of r20 fanned out at the far end instead. These figures come from a timing session on each run's ``grt_signal.odb`` with global-route parasitics.

Placement moved enough between the two runs that the merger's clk_core to clk_h paths (lane words to ``fab_tdata`` across the die in one clk_core period) set the figure instead. The merger's path is the next open setup item.

r23: the channel's rows cut under the SRAMs
--------------------------------------------

r21 left 95% of its router violations in the channel under the SRAM row (runs/r21_top_route_stopped.rst). r23 added to r22 the floorplan that cuts the channel's rows under each SRAM and its 1 um halo, keeping them under the logic columns. Two other forms failed at placement first: a placement blockage over the whole channel made the global placer diverge (GPL-0307; also with ``-max_phi_coef`` 1.03), and the rows cut over the whole channel left two repair buffers without a site (DPL-0036).

.. list-table::
   :header-rows: 1

   * - Stage
     - r23
     - r22
   * - placed, at the tree stage's start (SS, estimated wires)
     - -167.4 ps (-196.3 ps at the placement stage's end, worst ``u_replay_check.read_pointer`` to ``s1_pn``)
     - +1.7 ps
   * - tree, setup after repair (SS)
     - -153.8 ps
     - +21.4 ps
   * - clk_core insertion, estimated wires
     - 769.3 ps (mean 629.4 ps)
     - 575.8 ps (mean 519.3 ps)
   * - clk_core to clk_h crossing, estimated wires
     - -315.6 ps
     - +32.3 ps
   * - hold buffers, tree stage and FF stage
     - 3,204 and 2,108
     - 1,661 and 2,341

The tree is the cause: the tree builder's H-tree nodes, left where they fall over the SRAMs (the top's tree script, r19), had been legalized into the channel under them, and without rows there they land far off. r23 was stopped after its FF hold stage, and the floorplan change was taken back (2d3e7f9). The channel's congestion stays open; its cure has to leave the tree's nodes a place near the SRAMs.

r24: the channel's rows cut under the SRAMs except the eight below their edge
------------------------------------------------------------------------------

r24 kept the channel's top eight rows (2.16 um) under the SRAMs, where the H-tree nodes over the SRAMs' lower half are legalized, and cut the 34 rows below them. It ran from the floorplan to the tree stage (4 threads), then to the clock nets' global route, on 707ceeb's RTL. Its floorplan script is the committed one with runs/r24_floorplan.patch applied (``git apply runs/r24_floorplan.patch``); the patch is not part of the flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - r24
     - r23
     - r22
   * - placement stage's end, setup (SS)
     - -89.6 ps (merger lanes to ``fab_tkeep``)
     - -196.3 ps
     - not kept
   * - placed, at the tree stage's start
     - -212.3 ps
     - -167.4 ps
     - +1.7 ps
   * - clk_core insertion and mean, estimated wires, after the tree
     - 615.9 and 522.7 ps
     - 769.3 and 629.4 ps
     - 575.8 and 519.3 ps
   * - crossings, clk_core to clk_h and clk_h to clk_core
     - -63.4 and -157.3 ps
     - -315.6 and -28.3 ps
     - +32.3 and -183.8 ps
   * - tree stage, setup after repair, and its hold buffers
     - -45.6 ps (``u_key_dist.bank`` to ``key_data``), 1,169
     - -153.8 ps, 3,204
     - +21.4 ps, 1,661

After the FF hold stage (fast hold -0.1 ps, 14 threads) the clock nets' own global route failed: 390 overflowing M5 tracks after 30 congestion iterations (GRT-0116), where r20's and r22's clock routes had none. So r24 is not routable as it stands either.

r24 brings the tree most of the way back (insertion 615.9 ps, 21 ps over the limit of 595 ps, mean as r20's) at the cost of 67 ps of setup after the tree. Whether the channel then routes is not known: none of r22 to r24 reached the detailed router. The clk_h divider took its clock from the trunk's first buffer, 296 um from the clk_h root, and clk_h came 76 ps after the clk_core mean.
