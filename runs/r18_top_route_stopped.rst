r18: the top's global route and detailed route on r17's placement (stopped)
===========================================================================

Level ``letaba_decap``, r17's placement and tree (floorplan of DR-24, timing-driven placement, views of r16), 8 threads, ``make route-top``. The flow is that of the commit that brings this record, without the tree builder setting of r19. The run was stopped in detailed routing because the router's violations did not come down.

Global route and repair
-----------------------

The signal nets routed around the clock routes with no overflow after 20 congestion iterations (27 min, 1,666 mm of wire). The first repair session then stopped in the incremental route after hold repair (GRT-0116). The top's repair and the shared hold stages now leave such overflow to the detailed router, whose stage fails on any violation it leaves. The session then passed with the same repair (2,141 buffers from design repair, 1,559 cells resized and 73 buffers for setup, 88 for hold), and the size of the overflow it left was not reported.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold (ps)
     - Hold buffers
   * - global route, before repair
     - -671.6
     - -10.1 (SS)
     -
   * - repair at SS (grt)
     - -147.6
     - +10.1 (SS)
     - 88
   * - FF hold repair (grt_hold)
     -
     - -1.4 (FF)
     - 3,118
   * - FF hold repair in shift (grt_shift)
     -
     - +2.6 (FF)
     - 69

Setup repair stalled at -161 ps on ``u_reg_ring.read_buffer[37]`` for most of its 1,800 iterations. The worst paths are the table reads into ``u_reg_ring.read_buffer`` (ring_clk to clk_core under the one-period maximum delay, 236 ps of wire in two nets), ``u_key_dist.key_data`` and ``u_merger.fab_tdata``. A clk_core path inside ``u_reg_ring`` launched at 583 ps and was captured at 491 ps, so 92 ps of it was clock skew.

The layout holds 15,307 hold buffers. Traced back to their source, 3,273 sit on ``pt_in`` at the west edge (up to 630 in one 10 x 10 um bin) and at least 4,982 on partition outputs.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 104,165
     - 29.5
   * - 1
     - 72,047
     - 27.4
   * - 2
     - 71,196
     - about 27

The violations are shorts and end-of-line keep-outs on M2 and M4, for example in iteration 1::

   Short          M2 16093   M3 3497   M4 8760
   eolKeepOut     M2  9227   M3 4739   M4 8370

The partition, for comparison, went from 22,104 to 4,009 and 2,966 in its first three iterations (r16). The run was stopped in iteration 3.

Cause
-----

The top's registers took clk_core from 523 to 633 ps on the tree (estimated wires), with tile means rising about 60 ps from west to east. Tracing the latest registers back to the root showed the last H-tree level far from its leaf buffers: ``clkbuf_5_7_0_clk_core_regs`` at (72.1, 151.7) um drives ``clkbuf_leaf_287_clk_core_regs`` at (191.4, 148.5) um, 113 ps later, and the leaf of ``u_pt_stage2`` is 97 ps behind its parent. The tree builder's obstruction-aware mode had moved the nodes that fell on the SRAM row to the row's ends. The skew costs setup directly, and at the fast corner it turns into the hold buffers above, which crowd M2 and M4 at the west edge and along the partition outputs.

Trials on r17's placement, tree stage only (3 threads each), top registers on clk_core at SS:

.. list-table::
   :header-rows: 1

   * - Tree builder options
     - Registers (ps)
     - clk_core insertion (ps)
   * - as r17
     - 523 to 633
     - 589.7
   * - ``-balance_levels``
     - the same tree
     - 589.7
   * - ``-sink_clustering_size 10 -sink_clustering_max_diameter 30``
     - 480 to 620
     - 583.4
   * - ``-distance_between_buffers 50``
     - 520 to 640
     - 609.1
   * - ``-no_obstruction_aware``
     - 540 to 604
     - 565.5

r19 built the top's tree with ``-no_obstruction_aware`` and was stopped in the signal-net global route for r20, which also levels the tree for both corners and lets hold repair use the kit's hold buffers (runs/r20_top_hold_buffers.rst).

A routability-driven placement with the congestion target raised to 1.25 (four inflation rounds instead of the 22 that did not converge in r17) was tried to the global route: the signal nets needed 21 congestion iterations, the wire grew to 1,741 mm and setup read -964.1 ps before repair, so spreading was not pursued.

The top's own ECO stage (flow/letaba_decap/eco.tcl, which routes again only the nets that the repair touches) was run on a copy of the partition's routed ``eco_setup`` database: 11 cells added, 22 nets routed again, 0 violations and no open net after 9.4 minutes at 4 threads. It has not yet run on the top.
