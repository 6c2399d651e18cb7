Partition with tie fanout and shift-mode hold repair (r12)
==========================================================

r12 builds ``letaba_port`` again from synthesis with the flow of 5b692d2 (RTL unchanged since fadc536), at 8 threads, to close the two misses of r09. Placement now gives each load of a tie cell its own TIELOx1 (72 cells, where one had driven 72 inputs), and a fast-corner session in shift mode repairs hold after the func one at global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - r09
     - r12
   * - global route, setup SS (ps)
     - +31.1
     - +35.2
   * - fast hold before repair, func (ps)
     - -4.5
     - -4.8
   * - hold buffers at global route, func / shift
     - 1,681 / none
     - 1,668 / 2
   * - fast hold before repair, shift (ps)
     -
     - -2.9, then +2.0
   * - detailed route (minutes, start and end violations)
     - 38.6, 22,628 to 0
     - 42.1, 22,802 to 0
   * - routed, extracted: setup SS (ps)
     - -1.5 (sign-off +12.2 after the SLVT swaps)
     - +18.9 (sign-off +21.1)
   * - routed, extracted: hold FF, func (ps)
     - +1.5
     - +0.0
   * - SLVT swaps after routing (setup / slew)
     - 10 / none
     - none / 9
   * - cells, core utilization
     - 7,883 um2, 65%
     - 7,886 um2, 65%

Global routing had no overflow (M2 56.9%, M3 53.2%, M6 2.5%), and neither ECO stage changed a cell. After routing, clk_core has 312.3 ps of insertion and 53.9 ps of skew at SS, clk_q 317.0 ps and 13.4 ps. The clk_q to clk_core crossing still reads up to -72.3 ps of capture against launch at SS (-38.3 ps at FF), above the 60 ps that the specification sets. The views give a clock tree path of 265.4 ps at SS, 199.8 ps at TT and 162.3 ps at FF.

The first sign-off run on this layout passed slack in every mode at every corner, and failed electrical: a leaf of the scan enable's tree drove ``u_sa_client.beat_data`` SE pins at up to 0.357 ns at FF and 0.335 ns at SS against 0.32 ns. The placement had changed with the tie cells, and so had the tree. The slow-corner ECO now also swaps to SLVT the drivers of nets that come within 40 ps of the limit at SS (9 cells here, wires untouched), and that run was stopped. Its first try set the limit as 0.28 in a session whose unit is ps, so every net counted and 42,299 cells were swapped. The stage now fails when over 1,000 nets count.

Sign-off
--------

``signoff run --record`` on the layout after the slew ECO passes 25 checks, and slack in both modes at SS, TT and FF, the misses of r09 included (setup +21.1 ps at SS, hold +0.03 ps at FF). Its verdict was SIGNOFF FAIL, since the row for the remaining miss was written to signoff/pending after the run had read the list. The same run again on 39d1856 ended SIGNOFF OPEN (25 passed, open: electrical) with the same figures. Electrical still fails on the same leaf of the scan enable's tree: the SLVT driver took the slew from 0.357 to 0.354 ns at FF and from 0.335 to 0.324 ns at SS, so the wire itself is too long. That net needs a buffer, from ``repair_design`` with a slew margin before routing, which takes a new route. The row stands in signoff/pending.

::

    PASS  slack        30 of 30 items passed
    fail slew/func/FF: 73 pins over; worst u_sa_client.beat_data[11]$_DFF_P_/SE 0.3541 ns (at most 0.32)
    fail slew/func/SS: 13 pins over; worst u_sa_client.beat_data[11]$_DFF_P_/SE 0.3244 ns (at most 0.32)
