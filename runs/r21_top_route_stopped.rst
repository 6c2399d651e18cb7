r21: the top's detailed route, stopped, and where its violations lie
=====================================================================

Level ``letaba_decap``, commit 8eb4015 (flow of f7fc3de with the route stage's 12-iteration bound), ``make route-top`` from r20's global route: r20's stages up to ``grt_shift`` are reused unchanged and only the detailed router runs again, now on 12 threads.

The router's first two iterations repeated r20's counts exactly at 12 threads against r20's 8 (78,665 and 40,335), so the router repeats at any thread count on this layout.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 78,665
     - 40,335
     - 37,761
     - 25,271
     - 22,699
     - 21,676
     - 20,795
     - 20,272
     - 19,541

Iterations 0 to 8 took 15 to 26 min each (17.6 min for iteration 0); iteration 9 was 37 min in when the run was stopped as not converging, the last iteration having removed 3.6% of the violations. No routed database was saved: the route stage saves only at its end.

Where the violations lie
------------------------

The router's report after iteration 5 (``reports/route_drc.rpt-5.rpt``, 21,676 markers) puts 20,651 of them (95.3%) in the channel between the partitions' north edge (y 116.10 um) and the SRAM row (y 127.44 um), between x 74.5 and 371.4 um, and 19,866 (91.6%) under the SRAMs themselves, within 1 um of their x extent. 447 lie in the SRAM row's band and the rest elsewhere. By layer: M2 9,387, M4 6,493, M3 3,058, M6 770, M5 616, vias 1,331, M7 7, M1 14. By kind after iteration 2: shorts and end-of-line keep-outs on M2, M3 and M4.

runs/r21_route_drc.png draws the markers (red) over r20's placed cells and macros, from ``scripts/congestion_image.py`` on a DEF of ``grt_shift.odb`` and that report::

  echo 'read_db build/letaba_decap/grt_shift.odb; write_def grt_shift.def' | openroad -exit
  python3 scripts/congestion_image.py grt_shift.def build/letaba_decap/reports/route_drc.rpt-5.rpt \
    runs/r21_route_drc.png <the LEFs that scripts/layout_lef.tcl lists>

.. image:: r21_route_drc.png

Cause
-----

The channel under the SRAM row held 10,081 placed cells in r20 (3,979 logic cells, 1,964 repair buffers, 1,504 hold buffers, 885 merger cells, 433 of ``u_key_dist``, 234 of ``u_replay_check``, 190 clock buffers and 126 ``pin_`` port registers among them), in 3,368 um2 of rows between the partitions' pins below and the SRAMs above. The specification's floorplan plans that channel for wires only: the ``sa_req_`` and ``sa_rsp_`` wiring east and west and the drops to the partition pins. The global router models only track capacity there, and it reported no overflow; the detailed router could not reach the cells' pins through the wires.

Change
------

The top's floorplan now cuts the channel's rows under each SRAM (and its 1 um halo), as under a macro, so that no cell is placed there, and keeps them under the logic columns between the SRAMs. Two other forms failed first, each judged at placement on the RTL of the next commit:

* a placement blockage over the whole channel: the global placer diverged (GPL-0307) with the pass-through fences' overflow stuck at 1.16 from the first iteration (0.79 and falling without the blockage); a smaller ``-max_phi_coef`` (1.03) diverged too;
* the rows cut over the whole channel: detailed placement found no site for two repair buffers that ``repair_design`` had made in the channel's middle (DPL-0036), more than 500 sites from any row.

The run with rows cut under the SRAMs only (r23) is in runs/runs.rst.
