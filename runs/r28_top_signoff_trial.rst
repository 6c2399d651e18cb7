r28: sign-off's first look at the routed top (trial)
=====================================================

Level ``letaba_decap``. The flow's top stops at its fast-corner ECO on r26 (README, Open items), so this trial took r26's route-stage database (commit b803dde's route stage, 6,633 router violations) past the ECO stages: ``flow/final.tcl`` (fill) on that database as its input, the stream of the Makefile's ``final.gds`` rule, and then ``signoff run signoff/letaba_decap.toml --only GROUP --out build/signoff/trial_GROUP`` for the groups timing, layout, decks and logic in parallel, and then the check gatesim, from a clean clone of 8e5ee5f. The result is not the flow's: it has none of the ECO stages' SLVT swaps, hold buffers or slew splits, and the runs are partial (``--only``), so none of them is a sign-off verdict. Figures are sign-off's own.

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Result
   * - timing
     - slack
     - FAIL: setup -84.6 ps at SS in both modes (229 endpoints, 4.8 ns in all), +80.1 ps at TT, +149.6 ps at FF; hold -22.5 ps (func, SS), -19.1 ps (func, TT), -16.6 ps (FF, both modes), -6.8 ps (shift, SS); output setup -13.1 ps on two ``scan_out`` ports
   * - timing
     - electrical
     - FAIL: slew over 0.32 ns on 927 pins at SS, 486 at TT and 507 at FF, the worst 0.561 ns
   * - timing
     - corners, parasitics, clocks, sdc, constrained, exceptions
     - PASS (clocks: 22 of 22 items, port skew 30.0 ps, clock-pin slew 57.8 ps)
   * - layout
     - grid, macros, power, ir
     - PASS: 97.8 mW at the signed-off period, static drop 1.36% (9.49 mV)
   * - layout
     - routing
     - FAIL: 36 of 40 rule items, the router's violations (cut shorts, cut spacing, end-of-line and metal spacing); the examples that sign-off prints lie at x 216 to 240 um and y 212 to 240 um, in the bands above the key banks
   * - layout
     - placement
     - ERROR: no verdict from OpenROAD's ``check_placement`` (below); 3 of its 4 items passed
   * - layout
     - antenna
     - N/A, the kit has no antenna rules
   * - decks
     - lvs
     - FAIL: 74 shorts, one of them VDD to VSS
   * - decks
     - drc
     - not finished: stopped when this session's work landed, after 90 of its 234 windows; no result
   * - logic
     - size, structure, equiv, rtl
     - PASS
   * - logic
     - crossings
     - FAIL: 7,513 crossings with no ``[[crossing]]`` entry; the top's configuration lists none yet
   * - function
     - gatesim
     - FAIL: 19 of 20 items pass; the final netlist fails ``+test=divider`` from every start (three seeds and all ones): ``pt_out`` differs from ``pt_in`` of two clk_core cycles before at the divider's phase 2 (6,664 ns). The synthesised netlist passes the same run, and the equivalence check passes, so the cause lies in the final netlist's clocking or the simulation of its clock buffers; it is not yet read
   * - function
     - lock, design, bench, coverage, mutants
     - not run here; each passed in CI on the same RTL and configuration (b803dde)

What the checks show
--------------------

* Setup at SS misses by 84.6 ps, the same figure as the flow's extraction of the route (``eco_setup_unrepaired``), from the key unit's table acknowledge (``u_key_dist.kd_tbl_ack``) to the ring's read buffer. In ``ring_request`` that acknowledge gates the key unit's 256-bit answer (``key_answer = kd_tbl_rdata & {256{key_done}}``), so it fans out to the whole read buffer, as the replay unit's did on r20 before the RTL change of 707ceeb moved that gating into the replay unit. The same change for the key unit (and the lookup unit) is the next RTL step, with this report as its reason. The slow-corner ECO's SLVT swaps took the flow's figure to -6.1 ps.
* Hold misses at every corner by up to 22.5 ps (SS) on merger lane pointers and read-buffer inputs: the hold repair after the global route met +10.9 ps on global-route parasitics, and the fast-corner ECO, which this trial leaves out, found -16.5 ps at FF on the routed layout.
* Slew: 927 pins over 0.32 ns at SS, the worst 0.561 ns. The flow's check on r26's global route found 646 pins over 280 ps at SS; 26 of the 38 over 320 ps were scan-enable pins, which the repair after placement frees from case analysis and the later repairs leave held.
* LVS finds the router's shorts (74, one of them between VDD and VSS), as expected of a route with violations.
* The placement check gives no verdict: OpenROAD's ``check_placement``, which it runs, stops on the top with a range error (``vector::_M_range_check: __n (which is 922) >= this->size() (which is 518)``), as the flow's own call has since r14. ``scripts/check_legal.tcl`` stands in (every standard cell on its row's site grid and orientation, no overlap, none on a macro): it passed on this database (1,115,235 cells with the fill) and on the partition's final database (206,289), and failed on a copy of this database with one register moved onto another (an overlap) and on one with a register moved off its row's sites.
