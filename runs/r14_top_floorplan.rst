Top floorplan for routability (r14)
===================================

r10 ended with a global route that did not converge: 89,428 overflowing tracks after two congestion iterations and 158,037 after thirty, over the centre of the SRAM row, where the SRAMs block M1 to M4 and only M6 runs east and west. r14 finds the cause on the placed top of r10 and changes the floorplan. The RTL is that of 7aeea4e. The trials ran from the scan netlist through placement and a global route of four congestion iterations at 4 to 7 threads, on the partition views of r12, each in a scratch folder.

Cause
-----

Counting the nets whose pins lie on both sides of a vertical line gives the demand at each cut. On the placed top of r10 it peaks at the centre of the SRAM row, where the context SRAM of key bank 0 and the key SRAM of key bank 1 stand side by side over 66 um:

::

    x (um)   nets across
    150      1,664
    200      2,690
    222.3    2,573   (C12)
    250      2,489
    300      1,759

Tracing each net back to the registers and SRAMs whose outputs reach it, the 2,573 nets at C12 are the pass-through bus (520, from stage 1 at the west end to stage 2 at the east end), the key banks' read data between their two columns (about 550), the ring's table buses and counters (about 310), the merger's lanes (about 270), the key bus (128), the ports' own wires (about 290) and the rest. The specification's count had 1,987. The north strip, 11.58 um at the outline, carried little of it, because the router does not detour that far.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - North strip (um)
     - Pass-through stages
     - Placement
     - Overflow after 4 iterations
   * - r10 (after hold repair, 2 iterations)
     - 11.58
     - ends of the SRAM row
     - timing-driven
     - 89,428
   * - fp1
     - 41.82
     - ends of the SRAM row
     - timing-driven
     - 52,915
   * - fp2
     - 41.82
     - ends of the north strip
     - timing-driven
     - 7,705 (M6 5,064)
   * - fp3
     - 29.94
     - ends of the north strip
     - timing-driven
     - 9,746
   * - fp4
     - 41.82
     - ends of the north strip
     - timing- and routability-driven
     - 2,810 (M6 1,389)
   * - fp5
     - 29.94
     - ends of the north strip
     - timing- and routability-driven
     - placement did not converge after 5,000 iterations, stopped
   * - fp6
     - 41.82
     - ends of the north strip
     - fp4 with a soft placement blockage over the channel
     - placement stopped with GPL-0307 (divergence)

A taller north strip alone (fp1) helped little, because the overflow sat over the SRAMs and in the channel. Moving the pass-through stages to the ends of the north strip took the 520 wires off the SRAM row's M6 and cut the overflow by a factor of seven (fp2). Routability-driven placement spread the cells away from the centre and cut it by another factor of almost three (fp4), the rest lying over the two central SRAMs and at the mouths of the channel. fp4 became the floorplan: die 444.528 x 252.720 um, north strip 41.82 um, channel 11.34 um (DR-22). clk_core enters at the mouth of the channel, the fabric pins cover the middle 240 um of the north edge, and the west pins end at the top of the SRAM row.

Clock tree
----------

The first tree on this floorplan put the clk_h divider, which placement had left 415 um east of the clk_core pin, on the clk_core pin's net, and clk_h came 490 ps after clk_core (mean arrivals 1,138 and 645 ps at SS). A clone of the clk_h mux also drove 14 far registers of merger lane 0, and the clone's output carried no clk_h, so the constraints found no clock for the scan chain that starts there. A trial that stopped after each step of the tree stage showed that the tree builder makes the clone, even with the mux marked untouchable. The flow now

* holds the clk_h net untouched through placement, so that no repair there splits it,
* moves the divider, its next-state gate and the mux beside the clk_h tree's root after the tree is built, makes the divider a DFFHQNx2, and takes its clock from the clk_core tree buffer nearby whose arrival leaves clk_h just ahead of clk_core (``clkbuf_1_1_1_clk_core``, 201.6 ps, 66.6 um away), and
* gives the registers of a cloned mux a clock buffer of their own, fed from the input of the nearest clk_h buffer, and removes the clone.

The divider then read clk_h 595.2 ps against clk_core 598.2 ps (mean arrivals at SS, estimated wires), where the divider's own clock arrives at 201.6 ps. The own clock summary counts the divider among the clk_core sinks, so its skew figure reads 478.8 ps; without the divider the spread is that of the registers.

Full run
--------

The full run took the floorplan of fp4 from synthesis through placement, the tree, hold repair and global routing at 8 threads, on the partition views of r13. Placement again used 8 threads, so its result differs from the trial's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - placed
     - +0.4
     - +19.2
     -
   * - tree built, constraints read again
     - -169.4
     - -147.9
     -
   * - repaired at SS
     - +19.3
     - +6.8
     -
   * - fast-corner hold repair
     -
     -
     - -4.2
   * - global route, its parasitics
     - -719.1
     - -411.5
     -

The global route after hold repair, with thirty congestion iterations allowed, needed fifteen of them and then ended with no overflow on any layer (M2 45.6%, M3 34.1%, M4 39.3%, M5 26.9%, M6 45.8%, M7 13.2% of their tracks), against 89,428 overflowing tracks in r10::

    M2             1124557        512763           45.60%             0 /  0 /  0
    M4             1406171        552837           39.32%             0 /  0 /  0
    M6             1318972        603650           45.77%             0 /  0 /  0
    Total          8299882       2789830           33.61%             0 /  0 /  0

On the global route's parasitics the clock trees fell apart: clk_core insertion read 1,078 ps (683 ps on estimated wires), skew 704 ps, and setup -719 ps. The latest registers sit behind the gated tree of merger lane 1, slot 3, whose leaf net spans 125 um from x = 277 to 401 um along the channel, with 450 um of guides, 79 fF, and 784 ps of slew at the registers. Routability-driven placement spread each slot's 137 registers along the channel beside the partition pins, and the tree builder clustered them as they stood. The trunk slowed as well: one segment of the clk_core tree took 142 ps on the route's parasitics. The clock nets' guides measure 14.4 mm on M2 and 12.5 mm on M3, against 11.1, 14.3, 4.8 and 2.4 mm on M4 to M7. With 0.57 um gcells and 15,093 clock pins, the M2 and M3 guides are about one gcell and a half a pin, so they are mostly the pins' access and the clock wires run on M4 to M7 as the settings ask. A trial from the same placement with the tree's leaf clusters held to 30 um (fp8) read 940 ps of insertion, a mean of 732 ps and 586 ps of skew on the global route's parasitics (683 and 592 ps on estimated wires), so the clusters are not the main cause. The mean moved by 140 ps and the latest registers by 260 ps, which pointed at the tree's wire estimate, set for M5. A second trial (fp9) built the tree on an M3 estimate, whose resistance per um is 1.9 times M5's. It read 754 ps of insertion on estimated wires and 991 ps, a mean of 763 ps and 594 ps of skew on the global route's parasitics (after 18 congestion iterations, no overflow), no better. The layer of the estimate is not the cause either. Net by net, on the full run's global route, most clock nets keep their estimated delay, and a few grow by 100 to 214 ps from their driver to their first load: ``clknet_5_19_0_clk_core_regs`` 62 to 276 ps, two nets of the buffers that repair put on the clk_core root 67 to 197 ps and 77 to 187 ps, and merger slot nets up to 62 to 193 ps. Those nets are the next step, to be routed without detours or split. The run was stopped there, before repair, so the top has no detailed route, GDS or sign-off run. The next step is a tree that the routed wires support: a clock wire estimate checked against the global route before hold repair, and the merger's slots kept together in the north strip.

The top's 40 chains, traced in the netlist after hold repair and shifted in Verilator (tests/scan_shift), all pass with the partition netlist of r13.

runs/r14_congestion_fp1.png and runs/r14_congestion_fp4.png show the overflowing gcells of trials fp1 and fp4 in red over the placed layout (scripts/congestion_image.py); runs/letaba_decap_congestion.png is that of r10, and runs/letaba_decap_place.png the placed top of the full run.
