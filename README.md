# Letaba-DECAP

Letaba-DECAP decrypts four 10GbE ports of a packet broker before filtering. Each port takes MACsec frames (IEEE 802.1AE, GCM-AES-256 and GCM-AES-XPN-256) or IPsec ESP packets (AES-256-GCM, also inside UDP on port 4500) from its MAC, checks the ICV and the 64-bit replay window, strips the security headers, ICV and padding, and the four ports' plaintext is merged onto one 256-bit fabric bus. The block is built in ASAP7 at 1.125 GHz at the SS corner (0.63 V, 100 C) as a port partition (`letaba_port`, hardened once and placed four times) under a top (`letaba_decap`) that holds the SA tables in eight SRAMs.

![letaba_decap after global placement](runs/letaba_decap_place.png)

The picture is the top after global placement (run r05, 444.5 x 222.5 um), with the four partitions along the south edge, the SRAM row above them, the merger strip along the north edge and the supply grid hidden. The routed partition (run r12, M4 to M7) is in runs/letaba_port_final.png.

## Status

The design is **not signed off**. The partition `letaba_port` is routed to GDS on the derived outline, and its sign-off run ends SIGNOFF OPEN: slack passes in both modes at every corner, and the one miss left, the slew of one leaf of the scan enable's tree, is listed in signoff/pending. The top `letaba_decap` has its clock tree and hold repair, but its global route overflows in the centre of the SRAM row and the north strip, so it has no detailed route, GDS or sign-off run yet. RTL freeze is declared below.

| item | state | run, commit |
|---|---|---|
| bench (`signoff run --only lock,design,bench`), both levels | PASS, 10 runs in about 40 s | 7aeea4e |
| coverage, both levels (in CI) | top 99.6% of lines and 99.3% of branches, partition 99.4% and 99.0% | 76a7794 |
| mutants, both levels (in CI) | pass; survivors: realigner.v:157 at the top, realigner.v:72, mac_ingress.v:77 and aes256_ctr.v:211 at the partition, each still without a test that kills it (runs/r07_ci_placement.rst) | clean-clone CI run of 7aeea4e, 24 min 26 s, PASS |
| Murphi models (`make model`) | pass, 4.8 M and 3.9 M states | 2184479 |
| partition, routed and signed off | SIGNOFF OPEN: 25 checks pass, among them slack in both modes at SS, TT and FF (setup +21.1 ps at SS); open: electrical, one leaf net of the scan enable's tree at up to 0.354 ns of slew at FF against 0.32 ns | r12, layout of 6d56d47 on the RTL of fadc536, run on 39d1856 |
| partition scan shift, four-state and divider phase simulations | 8 of 8 chains on the routed netlist; PASS; PASS | r12 netlist, 6d56d47 |
| partition's first route on the derived outline | SIGNOFF OPEN with a shift FF hold miss (-1.7 ps) and FF slew on one tie cell's 72 loads, both closed in r12 | r09, d13f4b0 |
| top clock tree and hold repair | built: clk_core 691 ps insertion and 105 ps skew on estimated wires; setup -167.9 ps (scan ports, counters), hold met after 13,948 buffers | r10, 6a89cd2 |
| top scan shift simulation | 40 of 40 chains on the netlist after hold repair | r10 |
| top global route | does not converge: 89,428 overflowing tracks after two iterations, 158,037 after thirty, over the SRAMs at C12 and along the channel | r10, 6a89cd2 |
| top setup fixes (own incrementer per counter, scan port budget) | +21.2 ps setup and +9.9 ps hold after the tree, not yet routed | r11 trial, 7aeea4e |
| top detailed route, GDS, sign-off, flat checks | not reached | |

Each run is recorded in runs/, with its table in runs/runs.rst. runs/signoff.csv holds the partition's sign-off figures, written by `signoff run --record`.

## RTL freeze

RTL freeze is declared at commit 7aeea4e. The partition's RTL has not changed since fadc536. The top's last changes each came from a report of the top's layout: the replay write bank decoded a stage early (c1e2244, a -11.9 ps placement path) and one incrementer per counter (7aeea4e, a -37.7 ps path after the tree). Any later RTL change needs a reason from a report, a review or a failing test.

The outlines follow from the placed partition at 58% utilization (`make outline`, flow/outline.tcl): a partition core outline of 110.862 x 111.240 um and a die of 444.528 x 222.480 um (aspect 2.0), with the four partitions abutting along the south edge, the 84 um SRAM row above them and channels of 11.34 um. The derivation is in the specification (Floorplan, Size) and runs/r04_r05_outline_and_top_closure.rst.

## Targets

Slack is at SS (0.63 V, 100 C). Figures after routing come from sign-off or from the flow's extraction read back as SPEF, which gave sign-off's slack to 0.1 ps. Figures before routing use estimated wires.

| target | limit | measured | run |
|---|---|---|---|
| clk_core period, partition | 888.888 ps | +21.1 ps setup at sign-off (the flow read +18.9 ps); hold met in both modes at every corner | r12 |
| clk_core period, top | 888.888 ps | -167.9 ps after the tree; +21.2 ps with the fixes of 7aeea4e | r10, r11 trial |
| setup uncertainty, hold uncertainty | 3% of period, 8 ps | in both SDCs; sign-off's sdc check passes on the partition | r09 |
| MAC input, fabric output, credit input | 1,600, 890, 800 ps | in the SDCs | r09 |
| pass-through in and out, ring | 445 ps, 4.5 ns | in the SDCs | r10 |
| cycles per AES block (`block_cycles`) | 14.0 | 14.000 on every port | 7aeea4e |
| skew per domain | 100 ps | partition clk_core 53.9 ps, clk_q 13.4 ps; top clk_core 105.1 ps on estimated wires; flat figure not measured | r12, r10 |
| insertion delay | 595 ps clk_core, 714 ps divided | partition 312.3 ps and 317.0 ps; top 691.0 ps clk_core and 614.1 ps clk_h on estimated wires | r12, r10 |
| core-to-divided crossing arrivals | within 60 ps | partition clk_q to clk_core -72.3 ps at SS (miss); top -95.3 ps on estimated wires | r12, r10 |
| port registers against their clock's mean | 25 ps (sign-off 44 ps) | partition passes sign-off's clocks check; the 25 ps figure is not measured | r12 |
| SLVT share | 25% of cells | partition 0.6%, top 3.2% after the tree (SLVT clock buffers) | r09, r10 |
| partition utilization | 58% | 58.9% placed, 65% routed | r12 |
| top channel, north strip | 12 um | 11.34 um each | r10 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.27% (VDD); top not routed | r09 |
| placed cells | about 120,000 | about 280,000 with repair buffers (4 x 51,000 + 74,000), open | r09, r10 |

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
