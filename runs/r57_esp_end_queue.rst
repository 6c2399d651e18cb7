r57: the realigner's ESP end queue, and both levels laid out again
===================================================================

Four ESP ports fell short of 14 cycles a block
----------------------------------------------

With ESP frames on all four ports and a short frame after a longer one, every port's AES engine
missed one accept a pass. The realigner keeps one end record per ESP frame from the frame's last
word until that word leaves the holdback, and its end queue held two. While the merger served the
other ports' frame ends, the tail of the 450-byte frame and the whole 138-byte frame waited in the
holdback with both records held, and the full queue stopped every input word, not only a last
word. The sequencer's three block slots then filled and the AES engine waited.

f180b15 gives the queue four records. The bench case ``workload_esp`` (tests/cases, written by
model/gen_cases.py) sends 138, 1,410, 1,518, 1,102, 958 and 450-byte ESP frames four times on
every port, ports 0 and 2 with 32-bit sequence numbers and ports 1 and 3 with ESN, and the bench
now fails a run whose ``block_cycles`` is above 14.0. ``signoff run signoff/letaba_decap.toml
--only bench`` on a copy of the tree with the old queue and on the tree itself:

.. code-block:: text

   before: port 0: 13 frames, 662 blocks in 9272 clk_core cycles, 14.006 cycles per block
           BENCH FAIL at 21811 ns: block_cycles 14.006 is above the limit 14.0
   after:  port 0: 13 frames, 662 blocks in 9268 clk_core cycles, 14.000 cycles per block

All four ports read the same figures. The ``workload`` run gives 14.000 before and after.

A probe outside the tree (a scratch copy, its cases not kept) ran twelve more sequences through
the bench on f180b15, each on all four ports and repeated four times: the two other sequences
of the fault's report (1,054, 134, 190, 962, 782 and 134 bytes, and 186, 1,490, 130, 1,354, 246
and 1,026 bytes), eight random sequences of 130 to 1,518-byte ESP frames, half of them under
250 bytes, one of 130-byte frames between 1,518-byte ones, and one MACsec sequence of 61 to
1,518 bytes. All twelve gave 14.000. With four records the queue can still stop the input while
the holdback has room, when four ESP frames of four words or more end inside it; no sequence of
the probe reached that.

``make unit`` passes. The realigner mutant that drops ``~esp_end_stage`` from ``in_ready`` is
still killed by tests/unit/realigner_stream_tb.v, now at ``FAIL frame 4 byte 0``. ``signoff run
--only mutants`` on the top passed (958 s) with the survivor at realigner.v:157 as before.

Partition
---------

The partition's RTL changed, so r57 builds both levels again from synthesis on f180b15 with
r53's partition flow and r55's top floorplan, 8 threads a stage and 12 for the detailed router.
Synthesis wrote 44,974 cells (45,006 in the units), and scan swapped 9,634 flops into 8 chains
(1,196 x 6 and 1,192 on clk_core, 1,266 on clk_q). The detailed route read 22,733, 3,268, 2,675,
166, 41, 3, 3 and 0 violations after iterations 0 to 7. The eco stage's route read 19,038 down
to 0 after iteration 7, eco_split stopped twice on DRT-1231 and ended with 226 markers, and
eco_split_route routed them clean in a session of its own. The final report (flow/report.tcl):

.. code-block:: text

   final_slow: slow setup wns 8.9 tns 0.0, slow hold wns 10.7 tns 0.0
   final_slow: clock clk_core slow sinks 8371 insertion 306.4 mean 283.3 min 251.2 skew 55.2 ps
   final_slow: clock clk_q slow sinks 1266 insertion 308.0 mean 304.4 min 300.0 skew 8.0 ps
   final_fast: fast setup wns 162.1 tns 0.0, fast hold wns 0.6 tns 0.0

``scripts/placed_by_origin.tcl`` on the final database counts 53,621 placed cells: 44,973 from
the netlist, 2,291 of the clock tree, 4,223 hold buffers, 1,538 other repair buffers, 524 port
buffers and 72 tie cells; taps (1,636) and fill apart. The pin order written from the final
layout (scripts/pin_order.tcl) equals doc/pins_letaba_port.csv.

``signoff run signoff/letaba_port.toml --record -j 6`` (24 min, beside the top's stages):

.. code-block:: text

   figures: bench_block_cycles=14 synth_cells=44974 die_area_um2=12350 core_area_um2=12111 cell_area_um2=7868.1 wire_length_um=2.9956e+05 power_mw=18.474 period_ns=0.88889 setup_slack_ns=0.016865 hold_slack_ns=0.000629 timed_endpoints=39216 exceptions=8 excepted_endpoints=164 max_delays_ns=0.88889
   SIGNOFF PASS letaba_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Partition
     - r53 (RTL before f180b15)
     - r57
   * - synthesized cells
     - 44,726
     - 44,974
   * - setup, hold at sign-off
     - +13.7 ps, +0.03 ps
     - +16.9 ps, +0.6 ps
   * - cell area, wire
     - 7,870 um2, 302,026 um
     - 7,868 um2, 299,556 um
   * - power
     - 18.38 mW
     - 18.47 mW
   * - clk_core insertion, skew at SS
     - 327.6 ps, 63.2 ps
     - 306.4 ps, 55.2 ps

Top
---

The top's netlist is r56's (43,249 cells; scan swapped 12,038 flops into 8 chains), and its
stages read r57's partition views. Its figures at SS before the detailed route, against r56's:

.. list-table::
   :header-rows: 1

   * - Stage
     - r56
     - r57
   * - placed, setup
     - +21.6 ps
     - +8.6 ps
   * - after the tree (cts), setup and hold
     - +24.9 ps, +9.9 ps
     - +21.5 ps, +10.0 ps
   * - global route after repair (grt), setup and hold
     - +30.6 ps, +10.0 ps
     - +29.7 ps, +10.2 ps
   * - FF hold, func (grt_hold) and shift (grt_shift)
     - +4.7 ps, +3.9 ps
     - +5.0 ps, +2.5 ps
   * - signal nets' global route
     - no overflow, 1,392,182 um
     - no overflow, 1,385,128 um

Before its repair the global route read setup -280.8 ps at SS, and the grt stage's repair took it
to +29.7 ps (its repair_design put 907 buffers into 587 nets and resized 160 cells). The pin order written from the placed top
(``PIN_ORDER_STAGE=place``, with the partition's table of this run) equals
doc/pins_letaba_decap.csv, and runs/letaba_decap_place.png is r57's placed top.

The detailed route (12 threads) read 46,189, 13,750, 11,179, 3,731, 2,680 and 2,272 violations
after iterations 0 to 5, against r56's 36,917, 7,946, 6,055, 1,056, 534 and 372, and its
iterations took 6 to 25 minutes each. It was stopped in iteration 6: at that pace it could not end
within the session, and its counts follow r54's, which did not converge (2,127 after iteration 8).
No route.odb was saved; the global-route databases stay in the build cache.

Of the 2,272 markers after iteration 5 (reports/route_drc.rpt-5.rpt, drawn over r57's global-route
layout in runs/r57_route_drc.png), about 1,800 lie in the channel at x 200 to 225 um and y 116 to
128 um, between the south mouth of key bank 0's column (x 184 to 206 um) and
``u_context_ram0``'s south-west corner (206.2, 127.4 um), above ``u_port1``'s north pins, and
about 390 at the column's north mouth (y 210 to 220 um). They are shorts (870), end-of-line
keep-outs (828) and spacing markers on M2 to M4, between the key bus (``pin_key_data``), the
partitions' ``sa_req_key`` and ``out_data`` pins, clock leaf nets and repair buffers' nets, and 115
of those in the channel involve VDD or VSS, whose M2 to M5 via stacks stand at every rail under
each M5 strap pair (at x 200.6, 206.0, 211.4 and 216.8 um there). The placed cells cover 26.7% of
the channel at x 200 to 215 um, against 32.9% at x 160 to 175 um and 25.1% at x 240 to 255 um, so
the cells' density does not single the place out; the wires that meet there do. r53, r55 and r56
kept their last markers at the same place, and with the same netlist and floorplan the count after
iteration 5 went from 372 (r56) to 2,272 on new partition views, so the floorplan at that mouth has
no margin. No fix has been tried in this run.
