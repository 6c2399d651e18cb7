Partition routed with fixed hold and buffered ports (r09)
=========================================================

r09 builds ``letaba_port`` on the derived outline (110.862 x 111.240 um) from the RTL of fadc536 with the flow of d13f4b0, at 8 threads, and runs ``signoff run signoff/letaba_port.toml`` on the result. It answers the misses of r06 and r08: every port now has a BUFx4 (232 input and 292 output buffers) and ``scan_en`` a tree of 132 buffers, hold is repaired at global route in a fast-corner session of its own, and two ECO stages follow detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - placed (59% of the rows)
     - +48.5
     -
     -
   * - tree built and repaired at SS
     - +21.4
     - +9.1
     -
   * - global route, repaired at SS (30 ps setup margin)
     - +31.1
     - +10.1
     - -4.5
   * - fast-corner hold repair at global route (5 ps margin, 1,681 buffers)
     -
     -
     - +1.7
   * - routed, extracted
     - -1.5
     - +9.3
     - +1.5
   * - ECO: 10 cells of the worst path swapped to SLVT
     - +12.2
     - +9.3
     - +1.5

Global routing ended with no overflow (M2 56.8%, M3 53.1%, M6 2.4%). Detailed routing took 38.6 minutes and went from 22,628 violations to none. The fast-corner hold ECO found no endpoint below zero, so it added no cell and left the wires as they were. The routed layout holds 7,883 um2 of cells, 65% of the core.

A hold margin of 12 ps at global route put in 5,141 buffers and stretched the wiring by 27% in legalization, so that run was stopped and the margin set to 5 ps. The flow's figures after routing come from a SPEF that a separate session extracts with the kit's via resistances. Read back, that SPEF gave sign-off's -7.8 ps of FF hold on the r08 layout exactly, where the extraction left in the session that made it read 6 to 15 ps worse.

Sign-off
--------

The first ``signoff run`` (constraints of d13f4b0) failed slack, electrical and record. After the scan port fix of e4cb658 the second run, ``signoff run --record`` on the same layout, ended SIGNOFF OPEN: 24 checks pass, among them drc, lvs, equiv, rtl, gatesim, mutants, coverage, clocks, crossings, ir (VDD 0.27%) and power (18.4 mW at TT), and the two misses left stand in signoff/pending. Func mode passes setup and hold at SS, TT and FF, with +12.2 ps of setup at SS, the figure that the flow read.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack, shift SS setup (first run only)
     - -49.3 ps, 7 endpoints (``scan_in[1]`` into ``u_aes256_ctr.state_key[112]``)
     - the SDC timed every scan port against scan_clk in shift; fixed in e4cb658, and the second run passes
   * - slack, shift FF hold
     - -1.7 ps, 1 endpoint (``mac_tdata[7]`` into ``u_mac_ingress.capture_beat[7]``)
     - the flow repairs hold in func only
   * - electrical, FF slew
     - 18 pins at up to 0.335 ns against 0.32 ns
     - one TIELOx1 drives 72 gate inputs in ``u_aes256_ctr``; the flow has no tie fanout repair
   * - record (first run only)
     - no row in runs/signoff.csv
     - the second run was made with ``--record``

::

    fail slew/func/FF: 18 pins over; worst _41588_/A2 0.3352 ns (at most 0.32)
    fail setup/shift/SS: -0.049341 ns (at least 0), scan_in[1] to u_aes256_ctr.state_key[112]$_DFFE_PN_/SI
    fail hold/shift/FF: -0.001667 ns (at least 0), mac_tdata[7] to u_mac_ingress.capture_beat[7]$_DFFE_PP_/D
    figures: cell_area_um2=7835.6 wire_length_um=3.3326e+05 power_mw=18.413 setup_slack_ns=-0.049341

The two remaining misses need a new placement: ``repair_tie_fanout`` after global placement, and a shift-mode hold session beside the func one at global route. The top was built on this layout, so the partition stays as it is until the next pass.

The routed picture (``runs/letaba_port_final.png``) shows M4 to M7. M4 to M6 are busiest along the east side, below the ``out_`` pins at the east end of the north edge.
