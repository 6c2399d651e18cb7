# Letaba-DECAP

Letaba-DECAP decrypts four 10GbE ports of a packet broker before filtering. Each port takes MACsec frames (IEEE 802.1AE, GCM-AES-256 and GCM-AES-XPN-256) or IPsec ESP packets (AES-256-GCM, also inside UDP on port 4500) from its MAC, checks the ICV and the 64-bit replay window, strips the security headers, ICV and padding, and the four ports' plaintext is merged onto one 256-bit fabric bus. The block is built in ASAP7 at 1.125 GHz at the SS corner (0.63 V, 100 C) as a port partition (`letaba_port`, hardened once and placed four times) under a top (`letaba_decap`) that holds the SA tables in eight SRAMs. The partition measures 111.024 x 111.240 um and the die 445.824 x 253.800 um, with the four partitions along its south edge. Both outlines follow from the placed partition at 58% utilization (specification, Floorplan).

<img src="runs/letaba_decap_final.png" width="460" alt="letaba_decap routed, r46">

The picture is the routed top of r46 (commit 2c73ca6, M2 to M7, signal wires only), drawn by scripts/layout_image.py from its final layout; that layout holds the read-buffer fault (Status). The routed partition of r57 (commit f180b15) is in runs/letaba_port_final.png, and the placed top of r57 (commit f180b15) in runs/letaba_decap_place.png.

## Status

The design is **not signed off**: the partition is, the top is not.

**Partition (`letaba_port`), on the current RTL: SIGNOFF PASS** (r57, commit f180b15): `signoff run signoff/letaba_port.toml --record -j 6` passed 27 checks with setup +16.9 ps and hold +0.6 ps over both modes and every corner, 7,868 um2 of cells, 299,556 um of wire and 18.47 mW (runs/r57_esp_end_queue.rst). Its layout is r53's flow on the RTL of f180b15, whose realigner keeps four ESP end records in place of two.

**Top (`letaba_decap`): no finished layout of the current RTL.** The last finished top layout is r46's, of commit 2c73ca6, and it holds the read-buffer fault: every table write reloads the ring's read buffer, so an `RD_DATA` after `WR_KEY`, `WR_CTX`, `WR_RPL`, `INSERT`, `DELETE` or `WR_SCI` returns other data than the last `RD_REQ` read, and the buffer's ring_clk registers can sample a bus that clk_core is changing. Neither r46's layout nor its hand-off views may be used. Its sign-off run passed slack at every corner in both modes, DRC, LVS, IR, power and 18 more checks, and failed electrical, clocks and routing, with placement as a 'tool:' row; signoff/pending describes those misses until the top's next sign-off. r57 built the top of the current RTL (commit f180b15) on r57's partition views and r55's floorplan: placed with setup +8.6 ps at SS, and +29.7 ps with no overflow after repair on the global route, but its detailed route read 2,272 violations after iteration 5 (r56 on the same floorplan: 372) and was stopped, with about 1,800 of them in the channel between the south mouth of key bank 0's column and `u_context_ram0`'s south-west corner (runs/r57_esp_end_queue.rst).

The current RTL has the repairs of ebc4fa3: the read buffer is loaded only by an `RD_REQ` (`ring_request`), an ESP ciphertext under 2 bytes is MALFORMED with its ICV result not taken (`gcm_sequencer`), and a MACsec SL byte with bit 7 or 6 set, or a MACsec frame too short for its SecTAG, secure data and ICV, is MALFORMED whatever its lookup (`frame_parser`). The project's bench has a case for each that fails on the RTL before ebc4fa3 (tests/cases: `read_buffer`, `esp`, `macsec`).

RTL freeze is declared at commit 7aeea4e; the later RTL changes, each made for a report of a layout or of a fault against the specification, are listed in runs/runs.rst (RTL changes after the freeze). The last, f180b15, gives the realigner's ESP end queue four records, because with ESP frames on all four ports the AES engine lost one accept a pass (`block_cycles` 14.006 on the bench case `workload_esp`). Every run is recorded in runs/, with its table and results in runs/runs.rst. runs/signoff.csv holds the figures written by `signoff run --record`: the partition's from r57 (current RTL), the top's from r46 (RTL before ebc4fa3).

## Targets

Slack is at SS (0.63 V, 100 C). The partition's figures are of r57, on the current RTL; the top's, and those over both levels, are of layouts of the RTL before ebc4fa3 and are kept as the last measured. Figures after routing come from sign-off or from the flow's extraction read back as SPEF, which gave sign-off's slack to 0.1 ps. Figures before routing use estimated wires. The top's figures from r33 and r30 are on the RTL before ffdf59f.

| target | limit | measured | run (commit) |
|---|---|---|---|
| clk_core period, partition | 888.888 ps | setup +16.9 ps and hold +0.6 ps at sign-off, both modes, every corner | r57 (f180b15) |
| clk_core period, top | 888.888 ps | setup and hold pass at every corner in both modes at sign-off (flow's report: setup +8.0 ps, hold +2.8 ps at SS, hold +2.0 ps at FF). Flat over both levels (scripts/own_checks.sh): setup +0.8 ps and hold +2.8 ps at SS, hold -2.9 ps at FF on a partition output into the top's out_data[241], a miss. r44: hold -1.0 ps at SS and -3.0 ps at FF | r46 (2c73ca6), r44 (7ba5c05) |
| setup uncertainty, hold uncertainty | 3% of period, 8 ps | in both SDCs, sign-off's sdc check passes on the partition | r09 (d13f4b0) |
| MAC input, fabric output, credit input | 1,600, 890, 800 ps | in the SDCs | r09 (d13f4b0) |
| pass-through in and out, ring | 445 ps, 4.5 ns | in the SDCs | r10 (6a89cd2) |
| cycles per AES block (`block_cycles`) | 14.0 | 14.000 on every port in both workload runs, `workload` and `workload_esp` (9,268 clk_core cycles for 662 blocks a port; 14.006 before the realigner's end queue held four records) | bench (f180b15) |
| skew per domain | 100 ps | partition clk_core 55.2 ps, clk_q 8.0 ps at SS (r57, flow's report). Over both levels at SS clk_core 86.7 ps with the five divider registers left out, clk_h 17.4 ps, each clk_q 12.7 ps, ring_clk 73.0 ps (r46's sign-off output, scripts/own_checks.sh). In shift scan_clk 324.1 ps at SS (342.4 to 666.5 ps), a miss | r57 (f180b15), r46 (2c73ca6) |
| insertion delay | 595 ps clk_core, 714 ps divided | partition clk_core 306.4 ps, clk_q 308.0 ps at SS (r57, flow's report). Over both levels at SS clk_core 599.3 ps, a miss, clk_h 564.1 ps, clk_q up to 573.9 ps (r46's sign-off output) | r57 (f180b15), r46 (2c73ca6) |
| core-to-divided crossing arrivals | within 60 ps | over both levels at SS clk_core to clk_h 48.9 ps, clk_h to clk_core -13.7 ps, clk_core to clk_q 5.5 ps, clk_q to clk_core -9.1 ps; at FF -43.4, 22.3, -11.0 and 13.9 ps (r46's sign-off output, flat timing). r37: 86.6 and -78.8 ps | r46 (2c73ca6) |
| port registers against their clock's mean | 25 ps (sign-off 44 ps) | partition passes sign-off's clocks check (r57). Top worst of 1,052 clk_core port registers 17.5 ps from the mean at SS, 21.1 ps at TT, 24.3 ps at FF (sign-off's clocks check, routed layout) | r57 (f180b15), r30 (d88b486) |
| SLVT share | 25% of cells | partition 0.7%, top 3.4%, 1.3% of all 272,563 cells (scripts/own_checks.sh, sign-off output) | r46 (2c73ca6) |
| partition utilization | 58% | 57.9% of the core by the outline's cells (r16), 65% routed (7,868 of 12,111 um2 at sign-off) | r16 (cbb86d3), r57 (f180b15) |
| top channel | 12 um | 11.34 um, north strip 41.82 um (DR-22) | r14 (d4ded06) |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.279% per rail; top 1.832% on VDD and 1.747% on VSS; summed 2.111% and 2.026% (scripts/own_checks.sh, ir_sum, on both levels' sign-off output) | r46 (2c73ca6) |
| placed cells | about 120,000 (estimate: 26,000 a partition, 16,000 at the top) | 272,439: 4 x 53,472 partition (r36) and 58,551 top (r44, scripts/own_checks.sh's count), from 4 x 44,643 + 43,265 = 221,837 synthesized (r39); corrected plan in the specification (Units) | r36 (ffdf59f), r44 (7ba5c05), r39 (a2c6827) |

## Open items

Every miss of the top's last sign-off has its row in signoff/pending with its figures; runs/runs.rst (Open items in detail) and the run records give the runs behind each.

* The top's layout of the current RTL has not finished (Status). Its detailed route, ECO and eco_fix stages, final layout and hand-off views, its sign-off, `make checks` on both levels' sign-off output and the integration figures wait for it. On r55's floorplan (commit fc3ee9d) the top's route gathers its markers in the channel below key bank 0's column and `u_context_ram0`'s south-west corner, where the key bus and the key unit's read registers meet `u_port1`'s `out_data` and `sa_req_key` pins: r56 saved its route there with 7 markers after 13 iterations, and r57, on new partition views, read 2,272 after iteration 5, about 1,800 of them at x 200 to 225 um, y 116 to 128 um, 115 of those against the supply grid's M2 to M5 via stacks (runs/r57_route_drc.png). No floorplan fix for that stretch of channel has been tried; the eco_fix_slew stage splits a marker's net at the macro corner it turns round, or blocks the macro's edge where the net has no load beyond the corner.
* r46's top sign-off (RTL before ebc4fa3) found 39 pins over the slew limit at SS, 3 clock pins at 78.5 ps against 60 ps at TT on one scoreboard leaf, and one router marker where net `_13562_` rounds `u_context_ram0`'s south-west corner. The eco_fix stages for slew and markers have not yet run to a sign-off. Its placement check gives no verdict, because the tool's check_placement stops with a range error on the top (a 'tool:' row; scripts/check_legal.tcl stands in).
* Over both levels (scripts/own_checks.sh on r46's sign-off output) clk_core's insertion is 599.3 ps against 595 ps, hold misses by 2.9 ps at FF on a partition output into a top register, in shift hold misses by 32.1 ps at SS into the partitions' chain 7 (design review DR-27), and scan_clk's skew is 324.1 ps against 100 ps, because r46's scan_clk reached the partitions' pins and the top's registers through placement's repair buffers. The flow builds a scan_clk trunk and balances it at FF in the eco_fix_shift stage, which has not yet run to a sign-off. The flat timing check fails on any clock's skew over 100 ps, scan_clk included, and has not yet run on a sign-off output with that rule.
* When a pin without an access point (DRT-1231) stops an ECO stage's router, the flow takes that net's wires away and calls the router again in the same session. On the partition that route held 417 markers on r53 and r56 and 226 on r57, which a router in a new session did not find; the partition's eco_split_route stage routes again in a session of its own, while the top's ECO stages (flow/eco_fix_lib.tcl) still restart in the same session, and route every scan-enable net whole so as not to meet DRT-1231.
* The reference model differs from the specification and the RTL for cut IP headers, which the generated cases do not reach: `parse_ipv4` calls every IPv4 header under 20 bytes MALFORMED, where a version-4 header with another protocol is CLEAR once 16 bytes have arrived, and a non-4 version cut within the first 8 bytes is CLEAR in the model and MALFORMED in the RTL; `parse_ipv6` needs all 40 header bytes and never reads the version, so an IPv6 EtherType with another version is not CLEAR in the model.
* The integration notes' insertion, clock, slack, power and IR tables stay empty until the top's sign-off on the current RTL (scripts/integration_figures.py writes them). doc/pins_letaba_port.csv equals the pin order of r57's routed partition, and doc/pins_letaba_decap.csv that of r57's placed top (`PIN_ORDER_STAGE=place`; pins do not move after the floorplan); `make pin-order` has not yet run on a routed top of the current RTL.
* runs/r24_floorplan.patch, a floorplan trial that the layout does not use, stays outside the build and CI; it applies to flow/letaba_decap/floorplan.tcl at commit 51495ec.

Four mutants survive the top bench, which is the bench that sign-off's mutants check runs. Three are killed by unit benches (`make unit`), each seen to fail with the mutation applied to a copy of the RTL and to pass on the RTL itself. Sign-off does not count them, since its check runs only the top bench. The fourth has no legal killing test.

| mutant | what it changes | at the top ports | killing test |
|---|---|---|---|
| realigner.v:72, `~esp_end_stage` stuck at 1 | a one-word ESP frame taken in the cycle its end record is pushed loses that record when the end FIFO is full | not reached: the sequencer never sends two ESP last words in consecutive cycles | tests/unit/realigner_stream_tb.v (`FAIL frame 4 byte 0`) |
| mac_ingress.v:77, `fifo_valid` stuck at 1 in `advance` | 16 beats held behind a stalled parser instead of 17 | seen only added to the beats the parser holds, which the specification does not fix: a long MACsec frame with an SCI during the lookup clear after `rst_n` took 22 beats on the RTL and 21 with the mutant | tests/unit/mac_ingress_stall_tb.v (`FAIL stall 0`) |
| aes256_ctr.v:211, `state_late` stuck at 1 out of reset | a block entering the first stage has its result valid 27 cycles after its accept instead of 28 | seen only within a frame's latency, which the specification does not fix | tests/unit/aes256_ctr_latency_tb.v (`FAIL block 0`) |
| realigner.v:157, the end FIFO's reset lost (top, port 2) | a stale end record after a reset of one clk_core cycle | not reached: the fault needs an ESP last word accepted on the final reset edge, and the sequencer's valid is low from the second reset edge on, so any reset of 2 or more cycles clears it | none: the realigner bench fails with a 1-cycle reset and passes with 2 and 64, and the specification requires 64 |

The specification states the 17 beats and the AES result latency, and beside each why the top-level testbench cannot check it (sections Data flow and Throughput).

## Test command

```
bash .ci/run
```

It runs `signoff run --only lock,design,bench` and `--only coverage` on both levels, the unit benches, the divider phase simulation on the RTL, the mutants of both levels, the flow of both levels through global placement on placement views of the partition (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check on both placed levels, and `signoff run --early` on both placed levels.

Outside CI, `make` builds both levels to GDS with their hand-off views (GDS, LEF, Liberty for each corner and mode, netlist, SPEF, SDC and pin order, under build/handoff), `make signoff` adds the sign-off runs of both levels and `make checks`, which runs the project's own checks: flat timing of both levels at SS and FF in both modes with the clock figures, the SLVT share, the IR sum, the scan shift, four-state and divider phase simulations, `make pin-order`, and the floorplan check on the routed layouts. `make pin-order` writes each level's pin order from its routed layout (scripts/pin_order.tcl) and fails when it differs from doc/pins_letaba_port.csv or doc/pins_letaba_decap.csv. `make model` runs the Murphi models. The top's final layout takes the eco_fix stages (`ECO_FIX=0` leaves them out).

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off, and only its SIGNOFF PASS counts as signed off. Besides it: Yosys (with read_slang), OpenROAD, Icarus Verilog, Verilator, KLayout with its Python module, Python 3 with the `cryptography` package, GNU make, and rumur (Debian package) for `make model`. The ASAP7 platform of OpenROAD-flow-scripts is read in place from $FLOW_HOME/platforms/asap7 and never copied.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog of both levels, one module per file |
| tb/ | the top-level testbench |
| model/ | Python reference model, case generator and the Murphi models (model/murphi) |
| tests/ | generated cases, unit benches, divider phase, four-state and scan shift checks |
| constraints/ | one SDC per level, the mode taken from SIGNOFF_MODE |
| flow/ | the Tcl flow: synthesis, scan, floorplan, taps, power grid, placement, clock tree, routing, ECOs, views and hand-off |
| scripts/ | floorplan and scan check, flat timing, SLVT and IR-sum checks, outline derivation, layout pictures, pin order |
| signoff/ | sign-off configurations, locked limits and open items (signoff/pending) |
| doc/ | specification, interface, design review, integration notes, pin order tables, protocol models |
| runs/ | run table, results by run, open items in detail, run records and layout pictures |
