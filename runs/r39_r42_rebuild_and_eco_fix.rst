r39 to r42: both levels rebuilt, and the top's eco_fix stages tried
===================================================================

Figures are at SS with the slow RC unless said; "routed" is the flow's extraction of the detailed route read back as SPEF.

r39: both levels rebuilt from synthesis
---------------------------------------

The build folder was lost with the machine after r37's sign-off run, so ``make handoff`` rebuilt both levels from synthesis on commit a2c6827 (RTL of ffdf59f, flow of e38270e; 8 threads, the route at 12), in about 3 h 20 min. It repeats r36's partition and r37's top to the figure:

.. list-table::
   :header-rows: 1

   * - Figure
     - r39
     - r36, r37
   * - partition after the ECO stages
     - setup +0.8 ps, clk_core insertion 320.9 ps, skew 78.6 ps, clk_q 296.9 ps
     - the same (r36)
   * - top synthesis
     - 43,276 cells
     - 43,276 (r37)
   * - top placed, after the tree
     - +8.4 ps, +25.6 ps with hold +10.0 ps
     - the same (r37)
   * - top detailed route
     - 1,530 and 1,377 violations after iterations 5 and 6, 15 and 4 after iterations 15 and 16, 1 after iteration 30, on ``u_context_ram0``'s edge at (206.166, 199.035) um, net12022
     - the same (r37)
   * - top routed, before the slow-corner ECO
     - setup -18.5 ps after the SLVT swaps, hold -24.5 ps (TNS -1,678.7 ps); clk_core insertion 559.6 ps, clk_h 596.3 ps; clk_h to clk_core -155.1 ps
     - the same (r37)

Since r39 repeats r37 to the figure, r37's sign-off run stands for it and was not run again whole.

The static IR drop over both levels, which waited for the top's report (scripts/own_checks.sh, ir_sum), ran on r39 with ``signoff run --only ir`` on each level (--out outside the build, 681 s and 920 s): partition 0.279% on VDD and 0.279% on VSS, top 1.884% and 1.534%, summed 2.164% on VDD and 1.813% on VSS against 3% per rail: PASS. r37's whole run gave the top 1.91% and 1.55%; why the two runs differ by 0.03 points has not been read from their logs. The same own-check run failed its four flat timing items with "cannot run", since an ``--only ir`` output holds no parasitics; they stand from r37's whole run (README, Open items).

r40: the eco_fix stages on the partition, to try their mechanics
----------------------------------------------------------------

The four eco_fix scripts ran by hand, outside the flow, on a copy of r39's signed-off partition (``eco_slew.odb``), 4 threads:

* eco_fix_slew: repair_design found one net over 290 ps and inserted no buffer; one clock pin over 57 ps at TT, whose leaf buffer went from BUFx12 to BUFx12f
* eco_fix_setup: +0.8 to +10.7 ps against a 3 ps margin, by pin swaps alone
* eco_fix_shift: hold at FF +3.2 ps, no cell
* eco_fix: 108 hold buffers for 111 endpoints within the 3 ps margin then used; 216 nets freed; one DRT-1231 stop naming two scan-enable pins, handled by freeing their nets; 386, 55, 43 and 0 violations after iterations 0 to 3; no net without wires

The partition's flow does not take these stages; the run showed that the legalization, the freeing of wires, the incremental global route and the router's pass work. The hold margin is 2 ps since.

r41: the eco_fix stages on the top (trial, ECO_FIX=1)
-----------------------------------------------------

``make final-top ECO_FIX=1`` on r39's top, in a build folder of its own, from ``eco_slew.odb``:

.. list-table::
   :header-rows: 1

   * - Stage
     - r41
   * - eco_fix_slew (slow, typical, fast)
     - repair_design found 265 nets over 290 ps, inserted 105 buffers and resized 14 cells; the clock pin ``u_reg_ring.hold_data[92]`` took its leaf buffer from BUFx16f to BUFx24; 240 nets freed
   * - eco_fix_setup (slow)
     - read -4.2 ps (r39: -18.5 ps), then +5.4 ps after one cell sized up and one pin swap
   * - eco_fix_shift (fast, shift)
     - hold -34.5 ps on 39 endpoints (r37's sign-off: -2.5 ps on 2), +2.2 ps after 42 hold buffers
   * - eco_fix (fast, func)
     - hold -24.1 ps on 176 endpoints (r37's sign-off: -14.3 ps on 20), 194 hold buffers; 380 nets freed; the route stage's marker gave no net, since the stage read ``net12022`` where the report writes ``net:net12022`` (mended after r41 started)
   * - eco_fix's route
     - DRT-1231 on ``u_merger.g_lane[2].u_lane.g_slot[2].data[82]``'s scan-enable pin before iteration 0, then 9,622 and 4,164 violations after iterations 0 and 1 and DRT-1231 on ``u_reg_ring.u_counters.count[134]``'s, each stop starting the router again from its iteration 0

What r41 shows:

* Each stage but the last reads a layout in which the nets that the stages before it changed have no wires and so no parasitics. The hold misses it repaired were far more than sign-off had found (39 against 2 in shift, 176 against 20 in func), and clk_h read 573.8 ps at SS in eco_fix_setup against 596.3 ps on the whole route, so part of its clock tree had lost its wires. The repairs rest on those figures, and so do the 236 hold buffers.
* The router's pass starts from some 9,600 violations where r38's 246 buffers gave 527, and a DRT-1231 stop throws an attempt's iterations away. r41 was stopped in its third attempt, at 10,034 violations after iteration 0, to free the cores for r42.

So the stages are to route at the end of each session, so that the next one reads extracted parasitics everywhere, and to handle a DRT-1231 stop without losing the iterations. The flow keeps them out of the final layout until then (ECO_FIX=1 takes them in).

r42: each eco_fix stage routes its own edits (partition)
--------------------------------------------------------

After r41 each stage ends in ``eco_fix_finish``, which frees, routes globally and in detail and saves, and the first stage routes the route stage's marker nets again. The four scripts ran by hand again on the copy of r39's partition (4 threads, 38 min in all):

* eco_fix_slew: the same clock buffer resized, 2 nets freed; the router stopped once on DRT-1231 at the same two scan-enable pins as in r40 (``u_mac_ingress.entry[14][35]`` and ``u_realigner.u_holdback.data[5][122]``), which no new cell stands beside, so the stop comes from the router's reading of the routed partition itself; routed clean after the restart
* eco_fix_setup: read +0.8 ps with every net wired; one pin swap, 2 nets freed, 10 and 0 violations after iterations 0 and 1
* eco_fix_shift: FF hold +3.3 ps, no cell
* eco_fix: FF hold read +0.1 ps (52 endpoints inside the 2 ps margin), 51 hold buffers, 101 nets freed, 123, 20, 15 and 0 violations after iterations 0 to 3; no net without wires

Each stage's own route on the partition took 8 to 10 min, most of it the router's first iteration over the whole layout. The top's run of these stages is next.
