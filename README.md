# Letaba-DECAP

Letaba-DECAP decrypts four 10GbE ports of a packet broker before filtering. Each port takes MACsec frames (IEEE 802.1AE, GCM-AES-256 and GCM-AES-XPN-256) or IPsec ESP packets (AES-256-GCM, also inside UDP on port 4500) from its MAC, checks the ICV and the 64-bit replay window, strips the security headers, ICV and padding, and the four ports' plaintext is merged onto one 256-bit fabric bus. The block is built in ASAP7 at 1.125 GHz at the SS corner (0.63 V, 100 C) as a port partition (`letaba_port`, hardened once and placed four times) under a top (`letaba_decap`) that holds the SA tables in eight SRAMs.

![letaba_decap after placement](runs/letaba_decap_place.png)

The picture is the top after placement (run r26, 445.8 x 253.8 um), with the four partitions along the south edge, the channel above them at half its rows under the SRAMs, the SRAM row, the north strip with the merger fenced along its north edge and the pass-through stages at its ends, and the supply grid hidden. The routed partition (run r13, M4 to M7) is in runs/letaba_port_final.png.

## Status

The design is **not signed off**. The partition `letaba_port` is routed to GDS and signed off (run r16, see the table), on the outline that puts its pins on the top's routing tracks (DR-24). The top `letaba_decap` now meets timing on its global route: with every other row of the channel under the SRAMs cut and the merger fenced on the north core edge (r26, commit 097c761), setup is +30.2 ps and hold +10.9 ps at SS after repair on the global route, against -240.1 ps on the floorplan before it (r27), and the signal nets route globally with no overflow in 12 extra iterations at 1,443 mm of wire (runs/r25_r27_channel_and_merger.rst). Its detailed route still does not reach zero: the route stage left 6,633 violations after the router's iterations 0 to 8 (r21 on the floorplan before: 19,541), none of them in the channel. They lie above the key banks, along the SRAM row's top edge and just below the merger's fence: the fence takes its members by name, which leaves out the merger's unnamed combinational cells, so the placer packs them into the rows along its edge (runs/r26_route_drc.png). The next floorplan change is a fence whose members are found by connectivity. The flow itself stops at the top's fast-corner ECO stage (Open items), so the top's only GDS so far comes from a trial: it took r26's route-stage database past the ECO stages to fill, GDS and sign-off's checks, group by group (r28, runs/r28_top_signoff_trial.rst, partial runs, so no verdict): setup -84.6 ps at SS from the key unit's table acknowledge into the ring's read buffer, hold -22.5 ps, 927 pins over the slew limit, the router's shorts in LVS and the routing check, no `[[crossing]]` entries yet for the top, and the final netlist's gate simulation of the divider test; clocks, sdc, constrained, exceptions, grid, macros, power, IR (1.36%), size, structure, equivalence and the RTL check pass. Sign-off's placement check gives no verdict on the top, since OpenROAD's check_placement stops with a range error there; scripts/check_legal.tcl stands in (signoff/pending, 'tool:').

| item | state | run, commit |
|---|---|---|
| bench (`signoff run --only lock,design,bench`), both levels | PASS, 10 runs in about 40 s | 7aeea4e |
| coverage, both levels (in CI) | top 99.6% of lines and 99.3% of branches, partition 99.4% and 99.0% | 76a7794 |
| mutants, both levels (in CI) | pass: partition 29 of 30 and 18 of 20 in control logic, top 30 of 30 and 19 of 20; of the four survivors three are killed by unit benches that the check does not run, one has no legal killing test (Open items) | signoff --only mutants on the RTL of 7aeea4e |
| Murphi models (`make model`) | pass, 4.8 M and 3.9 M states | 2184479 |
| partition, routed and signed off | SIGNOFF PASS, 26 checks: slack in both modes at SS, TT and FF (setup +0.8 ps, hold +0.2 ps), electrical, clocks, DRC, LVS, gate simulation, IR drop among them, on the outline of DR-24 (111.024 x 111.240 um); r13 passed on the outline of the RTL freeze (setup +20.8 ps) | r16, flow of 9aa1c97 on the RTL of fadc536; r13 |
| partition scan shift, four-state and divider phase simulations | 8 of 8 chains on the routed netlist; PASS; PASS (not run again on r16's netlist) | r13 netlist |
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
| top GDS and sign-off | the flow stops at the top's fast-corner ECO (156 nets near the slew limit at FF against its bound of 100; its router pass took the violations from 6,633 to 19,703). Trial r28 (r26's route-stage database, filled and streamed without the ECO stages, sign-off by groups): PASS corners, parasitics, clocks, sdc, constrained, exceptions, grid, macros, power, IR (1.36%), size, structure, equiv, rtl; FAIL slack (setup -84.6 ps, hold -22.5 ps at SS), electrical (927 slew pins at SS), routing and LVS (router shorts), crossings (no entries for the top); placement no verdict (tool); gatesim FAIL on the final netlist's `+test=divider` (19 of 20 items pass); DRC not finished when this work landed | r26, r28 |
| top flat checks, scan shift | not run: they read the top's sign-off output of a whole run | r28 |

Each run is recorded in runs/, with its table in runs/runs.rst. runs/signoff.csv holds the partition's sign-off figures, written by `signoff run --record`.

## RTL freeze

RTL freeze is declared at commit 7aeea4e. The partition's RTL has not changed since fadc536. The top's last changes each came from a report of the top's layout: the replay write bank decoded a stage early (c1e2244, a -11.9 ps placement path) and one incrementer per counter (7aeea4e, a -37.7 ps path after the tree). Any later RTL change needs a reason from a report, a review or a failing test. One has been made since: 707ceeb merges the ring table answers in `reg_ring` with an OR, the replay unit gating its answer with its own acknowledge, because the select from that acknowledge fanned out across the die to the 256-bit read buffer and was the top's worst setup path on r20's global route (-188.5 ps at SS, 132 of 309 failing endpoints). The partition's RTL is unchanged.

The outlines follow from the placed partition at 58% utilization (`make outline`, flow/outline.tcl). At RTL freeze that gave a partition of 110.862 x 111.240 um and a die of 444.528 x 222.480 um, with the four partitions abutting along the south edge, the 84 um SRAM row above them and channels of 11.34 um. The top's global route then showed the north strip too narrow, so the die grows north by 30.24 um (DR-22). The top's detailed router then found the partitions' M5 pins and the SRAMs' M4 pins off its tracks, so the partition's width and the partitions' origin are whole multiples of 0.432 um and the SRAM row starts on a multiple of 2.16 um, with the port strip 1.08 um taller (DR-24): partition 111.024 x 111.240 um, die 445.824 x 253.800 um (aspect 1.76), channel 11.34 um and north strip 41.82 um. `OUTLINE_CELLS=7013.8 make outline` repeats the derivation with the cell area of the RTL freeze. The derivation is in the specification (Floorplan, Size), runs/r04_r05_outline_and_top_closure.rst, runs/r14_top_floorplan.rst and runs/r15_top_route.rst.

## Targets

Slack is at SS (0.63 V, 100 C). Figures after routing come from sign-off or from the flow's extraction read back as SPEF, which gave sign-off's slack to 0.1 ps. Figures before routing use estimated wires.

| target | limit | measured | run |
|---|---|---|---|
| clk_core period, partition | 888.888 ps | +0.8 ps setup and +0.2 ps hold at sign-off, in both modes at every corner | r16 |
| clk_core period, top | 888.888 ps | +21.0 ps after the tree on estimated wires, +30.2 ps after repair on global-route parasitics; on the routed layout, which still has router violations, -84.6 ps before and -6.1 ps after the slow-corner ECO's SLVT swaps (flow's extraction) | r26 |
| setup uncertainty, hold uncertainty | 3% of period, 8 ps | in both SDCs; sign-off's sdc check passes on the partition | r09 |
| MAC input, fabric output, credit input | 1,600, 890, 800 ps | in the SDCs | r09 |
| pass-through in and out, ring | 445 ps, 4.5 ns | in the SDCs | r10 |
| cycles per AES block (`block_cycles`) | 14.0 | 14.000 on every port | 7aeea4e |
| skew per domain | 100 ps | partition clk_core 78.6 ps, clk_q 12.7 ps (r16); top clk_h 50.2 ps and ring_clk 17.3 ps on the global route, clk_core not separated from the divider's early tap; flat figure not measured | r16, r15 |
| insertion delay | 595 ps clk_core, 714 ps divided | partition 320.9 ps clk_core and 296.9 ps clk_q (r16); top 584.3 ps clk_core and 604.2 ps clk_h on the routed layout before the ECOs (r26, flow's extraction) | r16, r26 |
| core-to-divided crossing arrivals | within 60 ps | partition clk_q to clk_core -51.6 ps and clk_core to clk_q -44.0 ps at SS (flow's extraction, r16; r13 missed at -63.5 ps); top clk_core to clk_h -54.2 ps and clk_h to clk_core -151.0 ps on four register pairs (miss) on the routed layout before the ECOs | r16, r26 |
| port registers against their clock's mean | 25 ps (sign-off 44 ps) | partition passes sign-off's clocks check; the 25 ps figure is not measured. Top: the `pt_in` registers about 50 ps after the mean at SS on the tree and 85 ps after the input delay's reference at FF (r19), a miss | r12, r19 |
| SLVT share | 25% of cells | partition 0.6%, top 3.1% after repair on the global route (SLVT clock buffers and repair) | r09, r26 |
| partition utilization | 58% | 57.9% of the core by the outline's cells, 65% routed (7,856 of 12,111 um2) | r16 |
| top channel | 12 um | 11.34 um; the north strip is 41.82 um (DR-22) | r14 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition passes sign-off's ir check; top not routed | r13 |
| placed cells | about 120,000 | about 262,000 with repair buffers (4 x 51,000 + 58,486 at the top after repair on its global route), open | r12, r26 |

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

* The top's detailed route does not reach zero (r26: 6,633 violations after the route stage, in two bands above the key banks). The merger's fence takes its members by name and so leaves the merger's combinational cells, which synthesis leaves unnamed, outside it, packed into the rows along its edge; a fence whose members are found by connectivity, with the repair and hold buffers on its nets added to its group before each legalization, is the next change. The band along the SRAM row's top edge holds the ring's read buffer and its merge of the three 256-bit table answers (557 `u_reg_ring` registers among 5,459 cells over 75 um, r26), which the specification's floorplan puts at the west end. The route stage saves its database after its bounded iterations with the count written down as a miss, so that GDS and sign-off can report on a route that does not reach zero. The top's fast-corner ECO stage failed on r26's routed layout (flow of 12b0168): at FF it found hold at -16.5 ps and 156 nets within 30 ps of the slew limit, over its bound of 100 (on the global route 26 of the 38 pins over 320 ps at SS were scan-enable pins, which the repair after placement frees and the later repairs leave under case analysis). It still split 123 of them and added 367 hold buffers, and its one router pass over the whole dirty route raised the violations from 6,633 to 19,703, after two stops on DRT-1231 (merger register pins without an access point), each passed by taking that net's wires away and running the router again. So `make` stops at the top's ECO, and the top has no GDS or sign-off run from the flow yet.
* Top setup on the routed layout: -84.6 ps at SS (sign-off, r28; 229 endpoints), from the key unit's table acknowledge into the ring's read buffer. In `ring_request` that acknowledge gates the key unit's 256-bit answer, so it fans out to the whole read buffer, as the replay unit's did before 707ceeb moved that gating into the replay unit; the same change for the key and lookup units is the next RTL change, with r28's report as its reason. Hold misses by up to 22.5 ps (SS) without the fast-corner ECO, and 927 pins exceed the slew limit at SS, 26 of the worst 38 on r26's global route being scan-enable pins, which the repairs after placement leave under case analysis.
* Sign-off's gate simulation of r28's final top netlist fails `+test=divider` from every start (`pt_out` against `pt_in` at the divider's phase 2), while the synthesised netlist passes it and the equivalence check passes; not yet read.
* The top's sign-off configuration lists no `[[crossing]]` entry: sign-off found 7,513 unlisted crossings on r28's netlist (reset synchronisers, ring to core synchronisers, the ring's read buffer to its output register) and wrote drafts.
* On the floorplan of DR-24 the top places timing-driven only, since its routability-driven placement did not converge (GPL-1010 after 22 rounds of cell inflation, r17). A partial placement blockage makes the global placer diverge when fences are present (r25: it counted the blockage's area into every fence).
* The top's clk_h to clk_core crossing misses its 60 ps target: -111.1 ps on four register pairs after repair on r26's global route and -151.0 ps on its routed layout before the ECOs; clk_core to clk_h reads -81.3 and -54.2 ps there. The partition's crossings meet the target (r16).
* The top's port registers on clk_core (`pt_in`, `pt_out`) sit about 50 ps after the clock's mean at SS (r19), against 25 ps (DR-10). Hanging their leaf buffers on earlier tree buffers without repeaters made it worse (r20 record); a branch of their own from the root is the next step.
* The top's global-route hold stages (shared with the partition) still repair with plain buffers only.
* The partition's setup margin at sign-off is +0.8 ps (r16): the slew ECO's second routing took 13.4 ps.
* About 262,000 placed cells against about 120,000 (r26: 58,486 at the top after repair on its global route, 2,853 of them hold buffers).
* The slow-corner ECO stage (flow/eco_setup.tcl) finds cells by their timing names, which misses names with brackets, so some of its SLVT swaps may be skipped without a message. The later ECO stages use the timer's pins. It changes with the next rebuild of the partition's ECO.
* The flow repeats some lines: the top's global route with repair (flow/letaba_decap/grt.tcl) and the shared one, the top's tree script and the shared one, the two global-route hold sessions, the top's ECO stage (flow/letaba_decap/eco.tcl, which routes again only the nets that its repair touches) and the shared one, the top's fast-corner hold stage (flow/letaba_decap/hold.tcl, which frees the kit's hold buffers) and the shared one, the clk_h divider's tracing in the top's clock script and the shared divided-clock script, and the SLVT swap loops of two ECO stages. They are to be merged at the next rebuild of the partition, whose stage checksums they would change.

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

Outside CI, `make` builds both levels to GDS with their hand-off views (GDS, LEF, Liberty for each corner and mode, netlist, SPEF, SDC and pin order, under build/handoff), `make signoff` adds the sign-off runs of both levels and `make checks`, which runs the project's own checks: flat timing of both levels at SS and FF in both modes with the clock figures, the SLVT share, the IR sum, the scan shift, four-state and divider phase simulations, and the floorplan check on the routed layouts. `make model` runs the Murphi models.
