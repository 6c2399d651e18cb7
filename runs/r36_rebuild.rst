r36: both levels rebuilt from synthesis on the registered selects
==================================================================

The build folder was lost with the machine at the end of r35, so r36 builds both levels from synthesis by ``make handoff`` on the merged RTL (ffdf59f) and the flow of 2746875: the ECO swap stages now take every failing endpoint in each round and go on past a path with nothing left to swap. 8 threads, the detailed route at 12. Figures are at SS with the slow RC unless said; "after repair" is on the signal nets' global route, "routed" is the flow's extraction of the detailed route read back as SPEF.

Partition
---------

The partition's RTL and its stages' inputs are those of r16 except the two ECO swap stages, which had nothing more to do: the setup stage found no failing path (+14.2 ps at SS after routing) and the hold stage swapped 20 cells in one round. The layout repeats r16's: 44,643 synthesized cells, 53,472 placed, 7,856.16 um2 of cells (65.3% of the core), 329,475 um of wire, router clean.

The partition's whole sign-off run (``signoff run signoff/letaba_port.toml --record -j 4``, both modes) ended SIGNOFF PASS with 26 checks passed (frozen, macros, antenna, rebuilt, levels, goals, faults and record not applicable), in 2,645 s: setup +0.8 ps and hold +0.2 ps, power 18.44 mW at TT, IR drop 0.28%, coverage 99.4% of lines and 99.0% of branches, mutants 96.7% (90% in control logic), gate simulation 20 of 20. runs/signoff.csv holds its figures.

Also on r36's partition: scan shift through its 8 chains (Verilator, tests/scan_shift), the four-state simulation (2,026 cycles, no unknown control output after reset) and the divider phase simulation (11,465 checks) pass.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - r36
     - r33
   * - synthesis
     - 43,276 cells, 12,038 flops in 8 chains
     - 44,079, 12,024
   * - placement
     - +70.0 ps, hold +17.8 ps
     - +50.1 ps
   * - tree
     - setup +24.2 ps, hold +10.1 ps; clk_core insertion 536.2 ps, clk_h 524.0 ps
     - +22.4 ps, +10.0 ps; 544.1 ps
   * - clock nets' global route, signal nets' global route
     - signal nets without overflow after 26 extra iterations (42 min; r33: 12)
     - 12 extra iterations
   * - after repair on the global route
     - -32.8 ps on one path (SRAM ``u_context_ram1`` into its wrapper's register ``ctx_rdata1[200]``), hold +10.5 ps; FF hold +4.9 ps after the global-route hold stages
     - +29.2 ps, hold +10.0 ps
   * - detailed route (12 threads)
     - 44,856, 13,173, 10,960, 3,419, 2,100, 1,540, 1,275, 1,057, 725, 611, 255 and 222 violations after iterations 0 to 11 (r35's sequence to iteration 11, the build repeating it), in about 1 h 50 min with a clean clone's CI run beside it for the last hour; iteration 12 was running when this state was committed, and the run was stopped there
     - clean after iteration 12 (36 min)

The top's detailed route took more than three times r33's time for the same iterations, and its global route needed 26 extra congestion iterations against 12. The registered selects add few cells (43,276 against 44,079), so the difference most likely lies in where their wires run; which wires crowd the route has not been read from r36's congestion report and route markers, and that is the next step before the route is repeated.

CI
--

``.ci/run`` with an empty HOME on a clean clone of 2746875 passed every step: the bench and coverage of both levels, the unit benches, the mutants of both levels (the top's known survivor, realigner.v:157, the only one), the flow of both levels through global placement, the floorplan check and ``signoff run --early`` on both placed levels.
