r20: the top's hold buffers
==========================

Level ``letaba_decap``, r17's placement, 8 threads, ``make route-top`` from the tree. Two changes against r19, both judged on the tree and the fast-corner hold stage of r17's placement before the run.

r19, the tree without the obstruction-aware H-tree, still took 3,376 hold buffers in the tree stage's slow-corner repair and 7,016 in the fast-corner stage. Two causes showed in the fast-corner paths:

* The partition's own tree is quicker at FF against SS (its views give 269.2 and 166.8 ps, a ratio of 0.62) than the top's tree (391.9 against 539.0 ps, 0.73). With the two levelled at SS, a partition output path launched at 393.1 ps and was captured by a top register at 429.5 ps at FF, so every such path needed hold buffers.
* The hold repair used only plain buffers (BUFx2, about 12 to 18 ps each), because the kit's hold buffers fall under the ``*xp*`` exclusion. A ``pt_in`` bit took six of them.

The tree is now levelled with the top's registers early at SS by (0.73 x 269.2 - 166.8) / 1.73 = 17.2 ps, which splits the corner difference (six delay buffers at the root of the top's tree: top registers 502.1 ps, partition registers 524.4 ps), and the top's hold repairs before global routing may use HB1xp67 to HB4xp67. The shared global-route hold stages still use plain buffers.

.. list-table::
   :header-rows: 1

   * - Trial on r17's placement (4 threads)
     - Tree repair (SS)
     - FF hold stage
     - clk_core insertion (ps)
     - clk_core to clk_h crossing (ps)
   * - r19's tree
     - 3,376
     - 7,016
     - 565.5
     - -72.5
   * - r19's tree, hold buffers freed in the FF stage only
     - 3,376
     - 3,092
     - 565.5
     - -72.5
   * - both changes (r20)
     - 1,985
     - 2,211
     - 549.5
     - -55.6

The FF stage left -3.5 ps of hold (TNS -159 ps) to the global-route hold stage.

A third change was tried and dropped: hanging the leaf buffers of the port registers (``pt_in`` and ``pt_out``) on earlier tree buffers, to keep them within 25 ps of the mean (DR-10). The nearest early buffers were far from the west edge, and the unbuffered wire put the worst port register 221.8 ps off the mean and clk_core insertion at 708.9 ps. The port registers stay as the tree places them, about 50 ps after the mean at SS.

Run
---

The run repeated the trial's tree and hold stages exactly (1,985 and 2,211 hold buffers, at 8 threads against 4). Its global route and repair, against r18 on the same placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - r18
     - r20
   * - clock nets alone: clk_core insertion / mean (ps)
     - 620.8 / 551.5
     - 571.7 / 533.0
   * - clock nets alone: crossings core to h, h to core (ps)
     - -97.0, -167.4
     - -48.4, -171.7
   * - signal nets: congestion iterations, wire (mm)
     - 20, 1,666
     - 21, 1,620
   * - setup at SS after repair on the global route (ps)
     - -147.6
     - -188.5
   * - FF hold after the global-route hold stage (ps)
     - -1.4
     - +3.7
   * - hold buffers, tree to shift stage
     - about 15,300
     - 5,893

Setup repair again stalled on the table reads into ``u_reg_ring.read_buffer`` (-172.7 ps on ``read_buffer[39]`` at the end of repair), which the tree does not touch: those paths cross the die from the lookup, key and replay tables under a one-period limit. The clk_h to clk_core figure comes from four registers ``pin_out_ready[*]``, clocked at about 491 ps by clk_core, which take data from ``u_merger`` lane registers on clk_h at about 624 ps. The detailed router's first iteration left 78,665 violations (r18: 104,165), again mostly shorts and end-of-line keep-outs on M2 and M4::

   Short          M2 11111   M3 4603   M4 6855
   eolKeepOut     M2 12561   M3 4854   M4 6669

The second iteration left 40,335 (r18: 72,047), so the count now halves where r18's fell by a third. The run was still routing when this record was written; whether it reaches zero is not known. The partition's first iteration, for comparison, left 22,104.
