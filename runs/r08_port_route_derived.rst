Partition clock tree and global route on the derived outline (r08)
==================================================================

r08 runs ``make final-port`` on a clean clone of commit fadc536, so the partition is routed on the derived outline (110.862 x 111.240 um) with the current RTL, at 6 threads. It reached GDS: detailed routing went from 10,739 violations to none, and the final rows below use the flow's own extraction, one corner a session. The sign-off run on this layout was not made.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - placed, ideal clocks
     - +47.3
     - -13.8
     -
   * - tree built, constraints read again
     - -52.6 (TNS -100)
     - -62.5 (TNS -14,883)
     -
   * - after repair at SS
     - +22.8
     - +9.2
     -
   * - after hold repair at FF
     -
     -
     - -0.3
   * - global route, after repair
     - +11.5
     - +10.0
     -
   * - routed and filled, extracted
     - +122.4
     - -15.4 (TNS -448)
     - -14.8 (TNS -2,794)

Global routing ended with no overflow (M2 at 56.7%, M3 at 52.4%, M6 at 1.7% of its resources), 398,373 um of wire.

.. list-table::
   :header-rows: 1

   * - Clock at global route (SS)
     - Insertion (ps)
     - Skew (ps)
     - Limit
   * - clk_core, 8,327 sinks
     - 325.6
     - 53.6
     - 595 ps, 100 ps
   * - clk_q, 1,266 sinks
     - 322.0
     - 14.0
     - 714 ps, 100 ps

At global route the crossing figure missed its limit: capture minus launch reached -64.0 ps on the 81 register pairs from clk_q into clk_core (limit 60 ps). On the routed layout it is -29.4 ps at SS and -8.2 ps at FF from clk_q into clk_core, and -39.5 ps and -28.7 ps the other way, within the limit. Final clk_core insertion is 241.5 ps with 42.5 ps of skew at SS, and clk_q 213.9 ps with 4.5 ps.

Hold misses after routing at both corners (-15.4 ps SS, -14.8 ps FF), as in r06, so hold must be repaired at global route with margin at each corner in its own session. The flow's extraction read 70 ps more setup slack than sign-off did in r06, so the +122.4 ps is not a sign-off figure.

Sign-off of timing and layout on this layout, run afterwards on the same build, read +13.3 ps of func setup at SS (+6.3 ps in shift), +3.2 ps of hold at SS, -7.8 ps at FF (202 endpoints) and -2.8 ps at TT. It also failed the slew of ``scan_en`` (9,635 pins) and ten unbuffered ports. The flow's own extraction above was left in the session that made it, without via resistance, and read 110 ps too much setup slack. Run r09 replaces it.
