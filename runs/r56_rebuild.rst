r56: both levels rebuilt from synthesis on a new machine
=========================================================

The build folder of r55 was lost with the machine. r56 builds both levels again from synthesis
on commit a3b4029, whose RTL and flow are r53's partition and r55's top, with 8 threads a stage and
12 for the detailed router: ``make views-port``, then ``make final-top`` beside ``make final-port``
and the partition's hand-off views.

Partition
---------

Synthesis wrote 44,726 cells (44,758 in the units, 33 removed and one tie cell added on
flattening; ``scripts/size_by_unit.py``), and scan swapped 9,603 flops into 8 chains (seven of
1,191 on clk_core and one of 1,266 on clk_q). The detailed route read 22,443, 3,546, 2,833, 142,
34, 16, 3, 1, 1 and 0 violations after iterations 0 to 9, as r52's did. eco_split stopped on
DRT-1231 once and ended with 417 markers, and eco_split_route routed them clean in a session of
its own, as on r53. The final report (flow/report.tcl) gives r53's figures:

.. code-block:: text

   final_slow: slow setup wns 13.7 tns 0.0, slow hold wns 6.8 tns 0.0
   final_slow: clock clk_core slow sinks 8340 insertion 327.6 mean 291.2 min 264.4 skew 63.2 ps
   final_slow: clock clk_q slow sinks 1266 insertion 288.4 mean 284.1 min 280.9 skew 7.5 ps
   final_fast: fast setup wns 147.7 tns 0.0, fast hold wns 0.0 tns 0.0

``scripts/placed_by_origin.tcl`` on the final database counts 53,547 placed cells: 44,725 from
the netlist, 2,294 of the clock tree, 4,397 hold buffers, 1,535 other repair buffers (eco_split's
66 among them), 524 port buffers and 72 tie cells; taps (1,636) and fill apart.

The pin order written from the final layout (scripts/pin_order.tcl) equals
doc/pins_letaba_port.csv.

Partition sign-off
------------------

``signoff run signoff/letaba_port.toml --record -j 4`` on r56's partition (commit a3b4029, 45 min
beside the top's stages), its last lines as printed:

.. code-block:: text

   figures: bench_block_cycles=14 synth_cells=44726 die_area_um2=12350 core_area_um2=12111 cell_area_um2=7870.5 wire_length_um=3.0203e+05 power_mw=18.38 period_ns=0.88889 setup_slack_ns=0.013694 hold_slack_ns=3e-05 timed_endpoints=39092 exceptions=8 excepted_endpoints=164 max_delays_ns=0.88889
   SIGNOFF PASS letaba_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The rows it wrote to runs/signoff.csv are those of r53's run, unchanged.

Top
---

Synthesis wrote 43,249 cells, and scan swapped 12,038 flops into 8 chains (five of 1,877 and one
of 1,873 on clk_core, 397 on clk_h, 383 on ring_clk). Placement gave setup +21.6 ps at SS, r55's
figure. The pin order written from the placed top (``PIN_ORDER_STAGE=place``, with the partition's
table of this run) equals doc/pins_letaba_decap.csv.
After the tree it read setup +24.9 ps and hold +9.9 ps at SS, and after repair on the global route
setup +30.6 ps and hold +10.0 ps at SS (grt stage); the signal nets' global route (grt_signal)
ended with no overflow and 1,392,182 um of wire; the fast-corner hold stages ended at +4.7 ps (func) and +3.9 ps (shift).

The detailed route (12 threads, 13 iterations at most) read 36,917, 7,946, 6,055, 1,056, 534,
372, 218, 144, 119 and 76 violations after iterations 0 to 9, r55's counts. The router's count lines then read
42, 36, 36 and 7, and the stage saved the layout with 7 markers (FLOW-MISS). All 7 lie within
0.6 x 2.3 um at x 216.6 to 217.1 um, y 123.8 to 126.1 um, in the channel below
``u_context_ram0``'s south-west corner: two shorts and two spacing markers against VDD on M3 and
M4, a short, an end-of-line and a cut-spacing marker between net ``_10594_`` and VSS on M4 and V3,
and one short between ``_12163_`` and ``net15841`` on M2. Which supply shapes they meet has not
been read.

eco_setup, eco (which adds no cells while the route keeps markers) and eco_hold and eco_slew ran
on the routed layout, and eco_fix_slew was stopped about 20 minutes in, when the session ended.
Their figures have not been read beyond eco_setup's first line (setup +5.4 ps and hold -10.2 ps
at SS on the extracted route). The saved stages stay in the build cache.
