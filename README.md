# Letaba-DECAP

Letaba-DECAP decrypts four 10GbE ports of a packet broker before filtering. Each port takes MACsec frames (IEEE 802.1AE, GCM-AES-256 and GCM-AES-XPN-256) or IPsec ESP packets (AES-256-GCM, also inside UDP on port 4500) from its MAC, checks the ICV and the 64-bit replay window, strips the security headers, ICV and padding, and the four ports' plaintext is merged onto one 256-bit fabric bus. The block is built in ASAP7 at 1.125 GHz at the SS corner (0.63 V, 100 C) as a port partition (`letaba_port`, hardened once and placed four times) under a top (`letaba_decap`) that holds the SA tables in eight SRAMs.

![letaba_decap after placement](runs/letaba_decap_place.png)

The picture is the top after placement (run r37, 445.8 x 253.8 um, made by scripts/layout_image.py), with the four partitions along the south edge, the channel above them at half its rows under the SRAMs, the SRAM row with its 22 um logic columns, the north strip with the merger fenced along its north edge (its combinational cells with it) and the pass-through stages at its ends, and the supply grid hidden. The routed partition (run r13, M4 to M7) is in runs/letaba_port_final.png, and the routed top (run r37, M2 to M7, signal wires only) in runs/letaba_decap_final.png.

## Status

The design is **not signed off**. The partition `letaba_port` is routed to GDS and signed off: r36 rebuilt it from synthesis on the current RTL and flow, its layout repeating r16's to the figure, and its whole sign-off run ended SIGNOFF PASS (26 checks; setup +0.8 ps, hold +0.2 ps). The top `letaba_decap` on the current RTL (ffdf59f) went from synthesis to GDS by `make` in r37, with its logic columns widened from 14 to 20 um (e38270e), since r36's router violations all lay at the ends of one column. The detailed route ended with one marker after its bound of 30 iterations (2 h 20 min), and the ECO swaps took setup from -98.4 to -18.5 ps at SS (runs/r37_wide_columns.rst). Its whole sign-off run (`signoff run --record -j 8`, both modes, on commit 082dc78 with r37's build) ended SIGNOFF FAIL with 24 checks passing and wrote the top's rows in runs/signoff.csv. It failed routing (the router's one marker), slack (setup -18.5 ps at SS on one clock-gate enable; hold -5.3 ps at SS and -14.3 ps at FF on merger lane registers, since the slow-corner hold ECO adds no cells to a route with a marker), electrical (388 pins over the slew limit at SS), clocks (one clock pin at 62.2 ps against 60 ps at TT) and placement, which gives no verdict ('tool:' row); it passed lock, size, design, structure, rtl, equiv, crossings, coverage, bench, mutants, grid, LVS, DRC, gate simulation (20 of 20), parasitics, corners, power, macros, constrained, exceptions, sdc, IR, levels and goals. Each miss has its row in signoff/pending. The build folder was then lost with the machine, and r39 rebuilt both levels from synthesis by `make handoff` (a2c6827), repeating r36's partition and r37's top to the figure, so r37's sign-off stands for r39; on r39 the IR sum over both levels passes (2.164% on VDD, 1.813% on VSS). The top's scripted ECO stages for the misses that the threshold-voltage swaps leave (eco_fix, 69131e4) ran once on the top as a trial (r41) and are not in its final layout yet: see Open items and runs/r39_r42_rebuild_and_eco_fix.rst. The figures below name their run; the top's from r33 and r30 are on the RTL before ffdf59f.

| item | state | run, commit |
|---|---|---|
| bench (`signoff run --only lock,design,bench`), both levels | PASS, 10 runs in about 40 s | 7aeea4e |
| coverage, both levels (in CI) | top 99.6% of lines and 99.3% of branches, partition 99.4% and 99.0% | 76a7794 |
| mutants, both levels (in CI) | pass: partition 29 of 30 and 18 of 20 in control logic, top 30 of 30 and 19 of 20; of the four survivors three are killed by unit benches that the check does not run, one has no legal killing test (Open items) | signoff --only mutants on the RTL of 7aeea4e |
| Murphi models (`make model`) | pass, 4.8 M and 3.9 M states | 2184479 |
| partition, routed and signed off | SIGNOFF PASS, 26 checks: slack in both modes at SS, TT and FF (setup +0.8 ps, hold +0.2 ps), electrical, clocks, DRC, LVS, gate simulation, IR drop (0.28%) among them, on the outline of DR-24 (111.024 x 111.240 um); r13 passed on the outline of the RTL freeze (setup +20.8 ps) | r36 (rebuilt from synthesis on the RTL of ffdf59f and the flow of 2746875; the same layout and figures as r16), r16, r13 |
| partition scan shift, four-state and divider phase simulations | 8 of 8 chains on the routed netlist; PASS (2,026 cycles, no unknown control output after reset); PASS (11,465 checks) | r36 netlist and RTL of ffdf59f |
| partition's earlier routes | r09 and r12 ended SIGNOFF OPEN (FF hold in shift, tie and scan enable slews), closed in r12 and r13 | r09, r12 |
| top floorplan for routability | the centre of the SRAM row lacked horizontal tracks (r10); trials went from 52,915 to 2,810 overflowing tracks after four iterations, and the full run routed globally with no overflow after 15 congestion iterations (DR-22) | r14, d4ded06 |
| top clock tree and hold repair | on estimated wires clk_core 602.4 ps insertion at the top's registers (mean 515.1 ps), partition pins at 249.0 ps on their own trunk, clk_h mean 559.5 ps; setup +20.9 ps and hold +9.6 ps at SS, FF hold -4.2 ps after repair | r15 (stages of cbb86d3 on r14's placement) |
| top on global-route parasitics | r14: clk_core insertion 1,078 ps, the clock nets pushed into the north strip by the router (DR-23). r15, clock nets routed first: 621.3 ps (mean 519.1 ps), no overflow after 13 iterations; setup -18.7 ps after setup repair and -80.1 ps after hold repair, hold +9.2 ps (SS) and +3.8 ps (FF) | r14; r15 (stages of cbb86d3 on r14's placement) |
| top scan shift simulation | 40 of 40 chains on the netlist after hold repair | r14 |
| top on the floorplan of DR-24 | placed timing-driven (+0.2 ps); after the tree setup +20.1 ps and hold +9.8 ps at SS, FF hold -0.1 ps after repair, clk_core insertion 589.7 ps on estimated wires and 620.8 ps on the clock nets' own global route; its global route and repair are in the next row | r17, 40b7844 |
| top global route and detailed route on r17's placement | signal nets routed with no overflow after 20 congestion iterations; setup -147.6 ps at SS after repair, FF hold -1.4 ps after repair with 15,307 hold buffers in the layout; the detailed router left 104,165, 72,047 and 71,196 violations in its first three iterations (M2 and M4) and was stopped. Cause: the top tree's skew (registers at 523 to 633 ps), which the tree builder's obstruction-aware mode made; r19 builds the tree without it | r18 |
| top tree and hold repair, rebuilt | tree without the obstruction-aware H-tree (r19: top registers at 540 to 604 ps on the tree, 523 to 633 ps before); levelled for both corners and hold repair with the kit's hold buffers (r20): 1,985 and 2,211 hold buffers in the tree and FF stages (3,376 and 7,016 in r19), setup +20.2 ps at SS after the tree, clk_core insertion 549.5 ps on estimated wires and 571.7 ps on the clock nets' own global route. Global route: no overflow after 21 iterations, setup -188.5 ps at SS after repair, FF hold +3.7 ps after repair, 5,893 hold buffers in all | r19, r20, f7fc3de |
| top detailed route | r21 (r20's global route again, 12 threads): 78,665 to 19,541 violations in iterations 0 to 8, stopped as not converging; 95.3% of the markers after iteration 5 in the channel under the SRAM row (runs/r21_route_drc.png) | r21, 8eb4015 |
| top with the RTL change of 707ceeb (r22), and with the channel's rows cut under the SRAMs too (r23, r24) | r22: placed +1.7 ps, tree +21.4 ps, 1,661 and 2,341 hold buffers, clk_core insertion 583.7 ps on the clock nets' route, signal route without overflow, -286.6 ps on the merger's paths when its repair was stopped. r23: placed -167.4 ps, clk_core insertion 769.3 ps and clk_core to clk_h crossing -315.6 ps on estimated wires; the floorplan change was taken back (2d3e7f9). r24, the eight rows below the SRAMs' edge kept: clk_core insertion 615.9 ps, setup -45.6 ps after the tree, clock nets' global route overflowing on M5 (390 tracks) | r22, r23, r24 (trials, commits 707ceeb, b4a248d, 51495ec) |
| top on r26's floorplan (every other channel row cut under the SRAMs, merger fenced on the north edge) | placed +1.0 ps with 4,795 cells in the channel (7,844 in r22); after the tree setup +21.0 ps, clk_core insertion 566.8 ps; signal route without overflow after 12 extra iterations (1,443 mm); setup +30.2 ps and hold +10.9 ps at SS after repair on the global route (r27 on the floorplan before: -240.1 ps) | r25, r26, r27, 097c761 |
| top detailed route on r26 | 57,627 violations after iteration 0 and 6,633 after iteration 8 (r21: 78,665 and 19,541), none in the channel; they lie in two bands above the key banks, along the SRAM row's top edge and just below the merger's fence, where the merger's unnamed combinational cells, which its fence does not take, pack the rows along its edge (runs/r26_route_drc.png) | r26, b803dde |
| top with the merger's fence by connectivity (r29, r30) | 5,186 unnamed cells join the fence and every cell made inside it joins before each legalization; r30 placed +0.8 ps with 130 cells in the rows below the fence (r26: 1,826), +17.3 ps and +10.1 ps at SS after repair on the global route; detailed route 39,146 violations after iteration 0 and 358 after iteration 8, in 53 min | r29, r30, d88b486 |
| top GDS and sign-off | r28 (trial, r26's route without the ECO stages): sign-off by groups, now superseded. r30 from synthesis by `make final-top`: final layout with 358 router violations, flow's report setup -71.1 ps and hold -25.9 ps at SS, hold -17.1 ps at FF. Sign-off by groups in both modes: PASS corners, parasitics, sdc, constrained, exceptions, grid, macros, power (171.4 mW), IR (1.47%), size, structure, equiv, rtl, crossings, design, bench, coverage, mutants, gatesim (20 of 20); FAIL slack (setup -69.6 ps, hold -25.9 ps at SS), electrical (396 slew pins), clocks (clock slew 77.9 ps at TT), routing (25 of its 29 items), LVS (50 shorts), record; levels passes after r32; placement no verdict (tool; own check passes); DRC 35 markers in 7 rules, all at the router's violations (234 of 1,170 windows sampled) | r28; r30 |
| top flat checks, scan shift | scan shift: 40 of 40 chains on r30's final netlist (and on r28's); own checks on the sign-off output: SLVT share 3.8% at the top and 1.4% in total, static IR drop of top plus partition 1.66% on VDD and 1.75% on VSS (both pass); flat timing crashed OpenSTA (segmentation fault) in the top's constraints until f9f922f; since then it runs on r30's sign-off output in both modes at SS and FF (func SS: setup -69.6 ps, hold -25.9 ps, as at the top alone). In shift it read -469.3 ps at SS, the partition chains' scan_in being timed against clk_core into registers on scan_clk; 2746875 traces those chains to their first register inside the partition, and has not been run yet, since no sign-off output of a top exists in this build | r30, f9f922f, 2746875 |
| top on a clean route (r33) | placed +50.1 ps; after the tree +22.4 ps and hold +10.0 ps, clk_core insertion 544.1 ps; +29.2 ps after repair on the global route; detailed route clean after iteration 12 (36 min, 12 threads); routed -95.7 ps, -70.4 ps after the SLVT swaps; slow-corner hold ECO 79 buffers, router clean after 7 iterations; final setup -70.4 ps and hold +5.5 ps at SS, FF hold -0.1 ps; 58,700 top cells and 12 macros. Sign-off (whole run cut off): routing and LVS PASS; slack, electrical and clocks FAIL (figures above); scan shift 40 of 40 chains on its final netlist; floorplan check passes on its placement | r33, 8658a5e, 7e11679 |
| top on the registered selects (r35, r36) | r35's build was lost with the machine in its route's iteration 15. r36 from synthesis: 43,276 cells, placed +70.0 ps, after the tree +24.2 ps and hold +10.1 ps (clk_core insertion 536.2 ps), signal nets' global route without overflow after 26 extra iterations, -32.8 ps at SS after repair on one path (SRAM `u_context_ram1` into its wrapper's register), FF hold +4.9 ps after the global-route hold stages; detailed route 44,856 violations after iteration 0 and 222 after iteration 11 (about 1 h 50 min, against 36 min for r33's whole route), stopped in iteration 12 | r35, r36, ffdf59f |
| top with 20 um logic columns (r37) and a hold-buffer ECO trial (r38) | r36's 255 router markers after iteration 10 lay at the two ends of the key bank 0 column (runs/r36_route_drc.png). r37: placed +8.4 ps, after the tree +25.6 ps and hold +10.0 ps (clk_core insertion 552.2 ps), signal nets' global route without overflow after 14 extra iterations (11 min), +30.6 ps after repair; detailed route 38,126 violations after iteration 0, 4 after iteration 16 and 1 after iteration 30 (2 h 20 min, 12 threads); routed -98.4 ps and hold -24.5 ps at SS, -18.5 ps after 405 SLVT swaps; final hold -5.3 ps at SS and -14.3 ps at FF after 452 slower-flavour swaps; sign-off as in the paragraph above; scan shift 48 of 48 chains on its final netlists; own checks in Open items. r38, the slow-corner ECO allowed to add 246 hold buffers on r37's route: 221 router violations left in the merger's fence, not in the flow | r37, r38, e38270e |
| both levels rebuilt (r39), eco_fix stages tried (r40 to r42) | r39: `make handoff` from synthesis after the build folder was lost, both levels to the figure of r36 and r37 (top: placed +8.4 ps, routed one marker after iteration 30, -18.5 ps after the SLVT swaps). r40: the eco_fix scripts on r39's partition outside its flow, 108 hold buffers routed clean after 3 iterations. r41: the eco_fix stages on r39's top with ECO_FIX=1: 105 slew buffers, setup +5.4 ps, 236 hold buffers on misses that nets without wires inflated, the router's pass at 4,164 violations after iteration 1 and restarted by DRT-1231, stopped. r42: the stages routing each its own edits, on r39's partition, clean after each stage (51 hold buffers in the last) | r39 to r42, a2c6827, 69131e4, 9dc1ba0 |

Each run is recorded in runs/, with its table in runs/runs.rst. runs/signoff.csv holds the sign-off figures of both levels (the partition's from r36, the top's from r37), written by `signoff run --record`.

## RTL freeze

RTL freeze is declared at commit 7aeea4e. The partition's RTL has not changed since fadc536. The top's last changes each came from a report of the top's layout: the replay write bank decoded a stage early (c1e2244, a -11.9 ps placement path) and one incrementer per counter (7aeea4e, a -37.7 ps path after the tree). Any later RTL change needs a reason from a report, a review or a failing test. Two have been made since in the top's RTL. 707ceeb merges the ring table answers in `reg_ring` with an OR, the replay unit gating its answer with its own acknowledge, because the select from that acknowledge fanned out across the die to the 256-bit read buffer and was the top's worst setup path on r20's global route (-188.5 ps at SS, 132 of 309 failing endpoints). ad492c2 makes the key and lookup units gate their answers the same way, because the key unit's acknowledge then led the top's worst setup path on r26's routed layout (r28, -84.6 ps at SS on 229 endpoints). Three more followed, each from a top sign-off report. 8658a5e registers the key unit's ring answer beside its SRAMs, because the table and bank select fanned out to the 1,024 select inputs along the SRAM row and then crossed the die to the ring's read buffer in one cycle (r30, -69.6 ps at SS). 44c14b1 (merged in ffdf59f) registers the INSERT and DELETE layout select in `reg_ring`, makes the key unit's beat and answer selects one-hot registers loaded a cycle ahead, and registers the replay unit's ring request, because these four selects led the four setup groups left on r33's final layout (-47.0, -38.5, -32.3 and -70.4 ps at SS). All three are in the top's RTL; the partition's RTL has not changed since fadc536, and its whole sign-off run is repeated with each top change, since sign-off's levels check compares the RTL that the shared bench compiles.

The outlines follow from the placed partition at 58% utilization (`make outline`, flow/outline.tcl). At RTL freeze that gave a partition of 110.862 x 111.240 um and a die of 444.528 x 222.480 um, with the four partitions abutting along the south edge, the 84 um SRAM row above them and channels of 11.34 um. The top's global route then showed the north strip too narrow, so the die grows north by 30.24 um (DR-22). The top's detailed router then found the partitions' M5 pins and the SRAMs' M4 pins off its tracks, so the partition's width and the partitions' origin are whole multiples of 0.432 um and the SRAM row starts on a multiple of 2.16 um, with the port strip 1.08 um taller (DR-24): partition 111.024 x 111.240 um, die 445.824 x 253.800 um (aspect 1.76), channel 11.34 um and north strip 41.82 um. `OUTLINE_CELLS=7013.8 make outline` repeats the derivation with the cell area of the RTL freeze. The derivation is in the specification (Floorplan, Size), runs/r04_r05_outline_and_top_closure.rst, runs/r14_top_floorplan.rst and runs/r15_top_route.rst.

## Targets

Slack is at SS (0.63 V, 100 C). Figures after routing come from sign-off or from the flow's extraction read back as SPEF, which gave sign-off's slack to 0.1 ps. Figures before routing use estimated wires.

| target | limit | measured | run |
|---|---|---|---|
| clk_core period, partition | 888.888 ps | +0.8 ps setup and +0.2 ps hold at sign-off, in both modes at every corner | r16 |
| clk_core period, top | 888.888 ps | r37 sign-off on its final layout (RTL of ffdf59f): setup -18.5 ps at SS on one endpoint, hold -5.3 ps at SS, -9.0 ps at TT, -14.3 ps at FF. r33 sign-off on its final layout (clean route): setup -70.4 ps at SS, +41.3 ps at TT, +111.7 ps at FF; hold +5.5 ps at SS, +3.1 ps at TT, -0.1 ps at FF | r37, r33 |
| setup uncertainty, hold uncertainty | 3% of period, 8 ps | in both SDCs; sign-off's sdc check passes on the partition | r09 |
| MAC input, fabric output, credit input | 1,600, 890, 800 ps | in the SDCs | r09 |
| pass-through in and out, ring | 445 ps, 4.5 ns | in the SDCs | r10 |
| cycles per AES block (`block_cycles`) | 14.0 | 14.000 on every port | 7aeea4e |
| skew per domain | 100 ps | partition clk_core 78.6 ps, clk_q 12.7 ps (r16); top clk_h 50.2 ps and ring_clk 17.3 ps on the global route, clk_core not separated from the divider's early tap; flat over both levels, clk_core's registers 340.6 ps apart at SS (r37's sign-off output; r30: 341.7 ps; miss) | r16, r15, r37 |
| insertion delay | 595 ps clk_core, 714 ps divided | partition 320.9 ps clk_core and 296.9 ps clk_q (r16); top 559.6 ps clk_core and 596.3 ps clk_h on r37's final layout (flow's report); flat, over both levels, clk_core 600.2 ps at SS (miss) with 340.6 ps between its earliest and latest register (r37's sign-off output) | r16, r37 |
| core-to-divided crossing arrivals | within 60 ps | partition clk_q to clk_core -51.6 ps and clk_core to clk_q -44.0 ps at SS (flow's extraction, r16; r13 missed at -63.5 ps); top clk_core to clk_h -38.5 ps, clk_h to clk_core -155.1 ps on the four `pin_out_ready` registers (miss), on r37's final layout (flow's report); flat on r37's sign-off output: clk_core to clk_h 86.6 ps and clk_h to clk_core -78.8 ps at SS (both miss) | r16, r37 |
| port registers against their clock's mean | 25 ps (sign-off 44 ps) | partition passes sign-off's clocks check (r16). Top: the worst of 1,052 clk_core port registers 17.5 ps from the mean at SS, 21.1 ps at TT and 24.3 ps at FF (sign-off's clocks check on the routed layout) | r16, r30 |
| SLVT share | 25% of cells | partition 0.7%, top 4.3%, 1.5% of all 272,040 cells (scripts/own_checks.sh on the sign-off output) | r37 |
| partition utilization | 58% | 57.9% of the core by the outline's cells, 65% routed (7,856 of 12,111 um2) | r16 |
| top channel | 12 um | 11.34 um; the north strip is 41.82 um (DR-22) | r14 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition passes sign-off's ir check (r16); top 1.91% on VDD and 1.55% on VSS at sign-off (ir check passes); top plus partition 2.164% on VDD and 1.813% on VSS (scripts/own_checks.sh, ir_sum, on `signoff run --only ir` of both levels, whose top read 1.884% and 1.534%) | r16, r37, r39 |
| placed cells | about 120,000 | about 272,000: 4 x 53,472 in the partition (sign-off's count, r36) and 58,152 at the top (r37, taps and fill left out), open | r36, r37 |

## Open items

Four mutants survive the top bench, which is the bench that sign-off's mutants check runs. Three of them are now killed by unit benches (`make unit`), each seen to fail with the mutation applied to a copy of the RTL and to pass on the RTL itself. Sign-off does not count them, since its check runs only the top bench, so its survivor count is unchanged (`signoff run --only mutants` on both levels passed again on the RTL of 2c8e3ff).

| mutant | what it changes | killing test |
|---|---|---|
| realigner.v:72, `~esp_end_stage` stuck at 1 | a one-word ESP frame taken in the cycle its end record is pushed loses that record when the end FIFO is full | tests/unit/realigner_stream_tb.v (`FAIL frame 2 byte 0`) |
| mac_ingress.v:77, `fifo_valid` stuck at 1 in `advance` | 16 beats held behind a stalled parser instead of 17 | tests/unit/mac_ingress_stall_tb.v (`FAIL stall 0`) |
| aes256_ctr.v:211, `state_late` stuck at 1 out of reset | a block's result valid 27 cycles after its accept instead of 28 | tests/unit/aes256_ctr_latency_tb.v (`FAIL block 0`) |
| realigner.v:157, the end FIFO's reset lost (top, port 2) | a stale end record after a reset of one clk_core cycle | none: the fault needs an ESP last word accepted on the final reset edge, and the sequencer's valid is low from the second reset edge on, so any reset of 2 or more cycles clears it. The realigner bench fails with a 1-cycle reset and passes with 2 and 64; the specification requires 64 |

The top bench cannot see the first of these, since the sequencer never sends two ESP last words in consecutive cycles. The specification now states the AES result latency and the 17 beats that the ingress holds, which the second and third tests check.

Other open items, each also in signoff/pending where sign-off can name it:

* Top setup at sign-off on r37: -18.5 ps at SS on one endpoint, `u_replay_check.rc_tbl_ack` into the enable of the clock gate `u_reg_ring.u_request.u_buffer_gate` (in flat timing's report of that path the gate's clock arrives 193.6 ps before the launching register's). The four select groups of r33 (-70.4 ps) are gone with ffdf59f.
* Top hold at sign-off on r37: -5.3 ps at SS, -9.0 ps at TT and -14.3 ps at FF in func on merger lane registers (11, 17 and 20 endpoints), -2.5 ps at FF in shift. The slow-corner hold ECO adds no cells to a route with a violation left, and r37's route kept one marker at an SRAM's edge; allowed to add 246 hold buffers (trial r38), it left 221 router violations in the merger's fence, so the rule stands and the misses wait for a clean route or for delay cells placed away from the fence.
* The top's route: one M2 spacing marker at the west edge of `u_key_dist.u_context_ram0` (206.166, 199.035 um) after 30 iterations (r37), which fails sign-off's routing check. That corner holds about a hundred `u_reg_ring.u_counters` registers, and the south-west one the key unit's read and key registers; widening the columns took r36's 222 markers to one but did not spread that cluster.
* Electrical at sign-off on r37: 388 pins over the 0.32 ns slew limit at SS (288 at TT, 339 at FF), worst 0.464 ns; no capacitance item fails. Clocks on r37: one clock pin at 62.2 ps against 60 ps at TT (`u_reg_ring.hold_data[92]`).
* The top's clk_h to clk_core crossing misses its 60 ps target on the four `pin_out_ready` registers: -155.1 ps on r37's final layout (-152.4 ps on r30's); clk_core to clk_h reads -38.5 ps. A trial with delay buffers on those registers' clock pins brought it to -23.9 ps after the tree, but took clk_core's insertion from 540.6 to 588.4 ps against 595 ps, and is not in the flow. The launching merger registers sit late in the clk_h tree, which is the other end to work on.
* Flat timing on r37's sign-off output (scripts/own_checks.sh). In shift, with the partition chains traced to their first register (2746875, run for the first time): setup -18.5 ps at SS (r30: -469.3 ps), hold -172.5 ps at SS and -134.7 ps at FF on the partitions' chain 7, whose first register is clocked by scan_clk at 941 ps while the port's external delay is taken at the 579 ps mean of the top's scan_clk registers; scan_clk's registers over both levels spread from 332 to 891 ps. clk_core over both levels: insertion 600.2 ps (limit 595 ps) and 340.6 ps between its earliest and latest register. In func the script stopped on `scan_in[31]`, whose first register shows no clock in func; it now leaves func chains to the top's own procedure. Run again with that change, in func: setup -18.5 ps and hold -5.3 ps at SS, hold -14.3 ps at FF, as at the top alone, and the crossings clk_core to clk_h 86.6 ps and clk_h to clk_core -78.8 ps at SS (limit 60 ps).
* The top's eco_fix stages (flow/letaba_decap/eco_fix_*.tcl, 69131e4) repair slew, setup, hold in shift and hold in func on the routed layout after the threshold-voltage swaps and route every net they free, with the route stage's markers, in one pass; `make ECO_FIX=1` takes them into the top's final layout, and the flow leaves them out until a run closes with them. Their first top run (r41) showed two faults: each stage but the last reads nets that the stages before it freed with no parasitics, which gave 176 hold misses at FF in func where sign-off found 20 and 236 hold buffers; and a DRT-1231 stop starts the router again from iteration 0 (9,622 violations after it). Since r41 each stage routes what it freed before the next one reads the layout (eco_fix_finish in flow/letaba_decap/eco_fix_lib.tcl), and the first stage also routes the route stage's marker nets, whose `net:` prefix r41 misread; that change has run on the partition (r42) and not yet on the top. The DRT-1231 restart is still open.
* About 272,000 placed cells against about 120,000 (4 x 53,472 in the partition, 58,152 at the top in r37).
* On the floorplan of DR-24 the top places timing-driven only, since its routability-driven placement did not converge (GPL-1010 after 22 rounds of cell inflation, r17). A partial placement blockage makes the global placer diverge when fences are present (r25: it counted the blockage's area into every fence).
* The top's global-route hold stages (shared with the partition) still repair with plain buffers only.
* The partition's setup margin at sign-off is +0.8 ps (r16): the slew ECO's second routing took 13.4 ps.
* The flow repeats some lines: the top's global route with repair (flow/letaba_decap/grt.tcl) and the shared one, the top's tree script and the shared one, the two global-route hold sessions, the top's ECO stage (flow/letaba_decap/eco.tcl, which routes again only the nets that its repair touches) and the shared one, the top's fast-corner hold stage (flow/letaba_decap/hold.tcl, which frees the kit's hold buffers) and the shared one, the clk_h divider's tracing in the top's clock script and the shared divided-clock script, and the SLVT swap loops of two ECO stages. They are to be merged at the next rebuild of the partition, whose stage checksums they would change. The top's eco stage and the eco_fix stages share their router loop and net checks (flow/letaba_decap/eco_fix_lib.tcl).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog of both levels, one module per file |
| tb/ | the top-level testbench |
| model/ | Python reference model, case generator and the Murphi models (model/murphi) |
| tests/ | generated cases, unit benches, divider phase, four-state and scan shift checks |
| constraints/ | one SDC per level, the mode taken from SIGNOFF_MODE |
| flow/ | the Tcl flow: synthesis, scan, floorplan, taps, power grid, placement, clock tree, routing, ECOs, views and hand-off |
| scripts/ | floorplan and scan check, flat timing, SLVT and IR-sum checks, outline derivation, layout pictures |
| signoff/ | sign-off configurations, locked limits and open items (signoff/pending) |
| doc/ | specification, interface, design review, integration notes, protocol models |
| runs/ | run table, run records and layout pictures |

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off, and only its SIGNOFF PASS counts as signed off. Besides it: Yosys (with read_slang), OpenROAD, Icarus Verilog, Verilator, KLayout with its Python module, Python 3 with the `cryptography` package, GNU make, and rumur (Debian package) for `make model`. The ASAP7 platform of OpenROAD-flow-scripts is read in place from $FLOW_HOME/platforms/asap7 and never copied.

## Test command

```
bash .ci/run
```

It runs `signoff run --only lock,design,bench` and `--only coverage` on both levels, the unit benches, the mutants of both levels, the flow of both levels through global placement on placement views of the partition (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check on both placed levels, and `signoff run --early` on both placed levels.

Outside CI, `make` builds both levels to GDS with their hand-off views (GDS, LEF, Liberty for each corner and mode, netlist, SPEF, SDC and pin order, under build/handoff), `make signoff` adds the sign-off runs of both levels and `make checks`, which runs the project's own checks: flat timing of both levels at SS and FF in both modes with the clock figures, the SLVT share, the IR sum, the scan shift, four-state and divider phase simulations, and the floorplan check on the routed layouts. `make model` runs the Murphi models. `make ECO_FIX=1` takes the top's eco_fix stages into its final layout (Open items).
