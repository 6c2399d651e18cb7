Partition slew and hold ECO (r13)
=================================

r13 closes the slew miss that sign-off left on the partition of r12 (a leaf of the scan enable's tree at up to 0.354 ns at FF against 0.32 ns) by ECO stages on the routed database of r12, at 8 threads. The RTL is that of fadc536 and the stages before the ECO are those of r12.

The ECO now splits every net whose slew at FF comes within 30 ps of the kit's 320 ps. The farther half of its loads moves behind a BUFx6f_ASAP7_75t_SL at their centre. Nine leaves of the scan enable's tree were split, 34 to 41 of 68 to 82 loads each. Hold repair at FF added no cell.

::

    eco: net3750 split, 41 of 82 loads behind a buffer at 28.418 107.978
    ...
    eco: net3781 split, 40 of 79 loads behind a buffer at 14.86 37.075
    eco: 9 cells added

First pass (r13a)
-----------------

The stage began the incremental global route after the nine buffers had been inserted, so their new nets got no guides. The detailed router left them without wires and still reported no violation, and sign-off's layout check found them open::

    FAIL  lvs          6 of 7 items passed, 171 s
          fail opens: 9 of 52686 nets open: eco_slew_net_38128 (_44260_/A1 on M1 at 18.558 84.438 um
          does not reach _44253_/A1), ...

The ECO now runs a full global route after it has taken up every signal wire, and it fails when any signal net with a driver and a load has no wires. That check, run on the database of r13a, reports the nine nets (``FLOW-FAIL: 9 nets without wires, such as eco_slew_net_08125 ...``). The sign-off run of r13a was stopped after the layout check.

Second pass (r13b and r13c)
---------------------------

The full route took 20.8 minutes of detailed routing and ended with no violation and no open net. The new wires, clock nets among them, moved fast-corner hold to -4.0 ps (TNS -15.7 ps) on scan hops from Q to SI. A stage after the ECO (``flow/eco_hold.tcl``) reads the extracted layout at FF and slows the cells of the worst hold path by one threshold-voltage flavour, path by path, the launching flop where a hop has no cell between. The flavours share footprint and pins, so no wire moves. Twelve cells were swapped.

.. list-table::
   :header-rows: 1

   * - Routed, extracted (flow's own report)
     - r12
     - r13b
     - r13c
   * - setup SS (ps)
     - +18.9
     - +17.6
     - +17.6
   * - hold SS (ps)
     - +9.8
     - +9.4
     - +11.9
   * - setup FF (ps)
     - +143.5
     - +134.0
     - +134.0
   * - hold FF, func (ps)
     - +0.0
     - -4.0
     - +0.2
   * - clk_core insertion, skew SS (ps)
     - 312.3, 53.9
     - 310.3, 51.4
     - 310.3, 51.4
   * - clk_q insertion, skew SS (ps)
     - 317.0, 13.4
     - 308.8, 14.3
     - 308.8, 14.3
   * - clk_q to clk_core crossing SS (ps)
     - -72.3
     - -64.3
     - -64.3

Sign-off of r13c failed on two items that the new route had moved. Slew, at SS on the clk_q mux's select inverter (362 ps, an INVx1 100 um from the mux) and at FF on a scan enable leaf (327.5 ps), and at TT on six clock pins behind one LVT clock buffer (61.7 ps against 60). A third stage (``flow/eco_slew.tcl``) reads the extracted layout at SS, TT and FF in one session, since slew does not depend on clock latency, and moves to SLVT the driver of every net within 20 ps of 320 ps and every clock buffer whose pins come within 4 ps of 60 ps at TT, with the buffer ahead of it. Where a net is still near its limit, its registers go to RVT, whose clock and scan enable pins have 2 to 3% less capacitance, wherever their outputs keep 50 ps of setup slack. Its first version read the SPEF without a corner, so only the slow corner saw the wires, and the FF slew went unseen. Reading it for every corner, the stage moved 7 drivers to SLVT and 260 registers to RVT. The worst clock pin then read 59.9 ps at TT and the scan enable leaf 314 ps at FF. Setup at SS stayed at +17.6 ps in the flow's report.

Sign-off of r13 (layout of d36c51f)::

    PASS  electrical   13 of 13 items passed, 179 s
    PASS  slack        30 of 30 items passed, 181 s
    PASS  clocks       16 of 16 items passed, 394 s
    PASS  drc          3 of 3 items passed, 612 s
    PASS  gatesim      20 of 20 items passed, 744 s
    figures: ... cell_area_um2=7839.2 ... setup_slack_ns=0.020783 hold_slack_ns=0.000236 ...
    SIGNOFF PASS letaba_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The scan shift simulation passes on all 8 chains of the routed netlist. The clk_q to clk_core crossing, -63.5 ps at SS, is still over the 60 ps that the specification sets, and sign-off does not measure it. The slow-corner ECO (``flow/eco_setup.tcl``) looks cells up by their timing names, which misses instances whose names hold brackets, so some of its swaps may have been skipped silently; the later stages look them up through the timer's own pins.
