r33 to r35: the top on a clean route, and registered selects
============================================================

Level ``letaba_decap`` unless said, 8 threads, the route at 12. Figures are at SS with the slow RC unless said. "After repair" is on the signal nets' global route, "routed" is the flow's extraction of the detailed route read back as SPEF, "final" is the flow's report on the filled layout (one corner a session), and sign-off is ``signoff run`` on the GDS.

r33: answer register and east scan ports
----------------------------------------

r30's sign-off named two setup groups. The key unit's table and bank select fanned out to the 1,024 select inputs along the SRAM row and then crossed the die to the ring's read buffer in the same cycle (-69.6 ps), and the chains of ``u_port3`` ran from the west edge to the centre of that partition's north edge (-66.0 ps on four ``scan_out`` ports). Commit 8658a5e registers the key unit's answer beside its SRAMs, one cycle after the SRAM wrapper holds the word, and puts the scan ports of ``u_port2`` and ``u_port3`` (16 to 31) on the east edge between the partition row and the SRAM row.

The route bound of 30 iterations (cde2b02) applied for the first time from synthesis on. The ECO stage was changed to repair hold at the slow corner (557cb1e), since r30's SS hold miss had never been seen by the fast-corner ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - r33
     - r30
   * - synthesis
     - 44,079 cells, 12,024 flops swapped to scan
     - 43,663, 11,767
   * - placement
     - +50.1 ps
     - +0.8 ps
   * - tree
     - setup +22.4 ps, hold +10.0 ps; clk_core insertion 544.1 ps; 1,776 hold buffers
     - +20.2 ps, +9.5 ps; 527.2 ps; 1,485
   * - after repair on the global route
     - +29.2 ps, hold +10.0 ps
     - +17.3 ps, +10.1 ps
   * - detailed route
     - clean after iteration 12 (36 min): 36,642, 7,819, 6,034, 812, 384, 334, 166, 73, 62, 46, 31, 31, 0
     - 39,146 after iteration 0, 358 after iteration 8 (bound 8)
   * - routed, before the slow-corner ECO
     - setup -95.7 ps, hold -9.3 ps; clk_core insertion 576.1 ps, clk_h 607.8 ps
     - -95.4 ps, -34.3 ps
   * - after ``eco_setup`` (SLVT swaps)
     - -70.4 ps; 18 cells on 3 paths, 354 slew drivers
     - -71.1 ps
   * - ``eco`` (hold at SS)
     - 79 hold buffers on 62 endpoints, router clean after 7 iterations
     - no cells (route not clean)
   * - final
     - setup -70.4 ps, hold +5.5 ps at SS; FF hold -0.1 ps after 64 slower-flavour swaps
     - -71.1 ps, -25.9 ps; FF hold -17.1 ps
   * - top cells, fill and taps left out
     - 58,700 and 12 macros
     - 59,341

The first ECO of r33 also split every net near the slew limit (a buffer for the far half of its loads, a repeater on a single load) and every clock leaf over 70 ps of slew. Its final report read -311.4 ps at SS: a split put two buffers of 204 and 251 ps into the key unit's select, and buffers on two clock leaves took clk_core's insertion from 576.1 to 623.4 ps. Both splits were taken out (7e11679), and the ECO was run again from ``eco_setup``. Its router stopped once with DRT-1231 on a merger register's scan-enable pin, took that net's wires away as the stage does, and ended clean.

Sign-off of r33
---------------

The partition's whole run on the same RTL (r34, SIGNOFF PASS, 26 checks) ended and is in the sign-off record. The top's whole run (``signoff run --record -j 4``, both modes) on r33's GDS was cut off when the machine stopped: drc, mutants, levels and goals had not reported, and the run left no record. The checks that had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - FAIL: setup -70.4 ps at SS, +41.3 ps at TT, +111.7 ps at FF; hold +5.5 ps at SS, +3.1 ps at TT, -0.1 ps at FF
   * - electrical
     - FAIL: 240 pins over the 320 ps slew limit at SS, one capacitance pin
   * - clocks
     - FAIL (below)
   * - routing, LVS
     - PASS (r30: 364 markers and 50 shorts)
   * - placement
     - no verdict: check_placement's range error (tool)
   * - others
     - PASS: lock, size, structure, design, bench, crossings, coverage, grid, equiv, parasitics, corners, macros, gatesim (20 of 20), exceptions, constrained, sdc, power, IR

The four setup groups left at SS all carry a select or request across a long wire in one cycle:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack
   * - ``u_reg_ring.tbl_op[3]`` (ring_clk, held) through the INSERT and DELETE decode
     - key SRAMs' write data, bound of one clk_core period
     - -47.0 ps
   * - ``u_reg_ring.rc_tbl_valid``
     - ``u_replay_check.ring_write`` and the ring request's capture enables
     - -70.4 ps
   * - ``u_key_dist.ring_table`` and ``ring_bank``
     - ``u_key_dist.kd_tbl_rdata`` (the new answer register)
     - -38.5 ps
   * - ``u_key_dist.bank``
     - ``u_key_dist.key_data``
     - -32.3 ps

r35: registered selects
-----------------------

Commit 44c14b1, merged in ffdf59f, makes each of these a register of its own: the INSERT and DELETE layout select is loaded with the opcode on ring_clk, the key unit's beat and answer selects are one-hot registers loaded a cycle ahead, and the replay unit registers the ring request and takes it on the rising edge of its copy. The unit benches and the top's bench pass.

Synthesis gave 43,276 cells (key unit 5,913, from 7,134). Placement ended at +70.0 ps, the tree at +24.2 ps and +10.1 ps. After repair on the global route one path missed, the SRAM ``u_context_ram1`` into its wrapper's register ``ctx_rdata1[200]`` (-32.8 ps), and the next was at +31.2 ps. The detailed route converged more slowly than r33's: 44,856, 13,173, 10,960, 3,419, 2,100, 1,540, 1,275, 1,057, 725, 611, 255, 222, 67, 50, 38 in iterations 0 to 14.

The machine stopped during iteration 15, and the build folder was lost with it. r36 builds both levels again from synthesis on the merged RTL (ffdf59f).
