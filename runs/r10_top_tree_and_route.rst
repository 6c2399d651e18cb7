Top clock tree and first global route (r10)
===========================================

r10 takes ``letaba_decap`` from synthesis through its clock tree, hold repair and global routing at 8 threads, on the partition views of r09 (routed, propagated clocks, clock tree path set to the mean register arrival of 265.8 ps at SS). The top's RTL is that of c1e2244 and its flow that of 6a89cd2. It stops at global routing, which ends in overflow, so the top has no detailed route, GDS or sign-off run yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Cells
   * - placed (79% of the free rows)
     - -209.1
     - +17.0
     -
     - 58,564
   * - tree built, constraints read again
     - -185.1 (TNS -14,737)
     - -106.1 (TNS -105,474)
     -
     -
   * - repaired at SS (5,589 hold buffers)
     - -167.9 (TNS -1,599)
     - +7.9
     - -72.7
     - 65,826
   * - fast-corner hold repair (8,359 buffers)
     - -167.9
     -
     - -4.6
     - about 74,000

The worst setup paths after the tree are the scan ports of the far partitions (``u_port3`` to ``scan_out[31]`` -167.9 ps, ``scan_in[31]`` to ``u_port3`` -125.2 ps), which half the period cannot carry across the 400 um from the west edge, and ``u_reg_ring.u_counters.select`` into the counters (-37.7 ps), through the 16:1 select of the shared incrementer. Most of the 13,948 hold buffers sit on SRAM inputs, whose model asks for about 50 ps of hold at every corner.

.. list-table::
   :header-rows: 1

   * - Clock, estimated wires
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
   * - clk_core, 10,997 sinks
     - 691.0
     - 105.1
     - 498.3
     - 97.3
   * - clk_h
     - 614.1
     - 0.5
     - 400.8
     - 0.6
   * - ring_clk, 388 sinks
     - 212.5
     - 25.7
     - 150.8
     - 26.1

The partitions' clock pins sit about 266 ps ahead of the top's registers, as their views ask. The tree has SLVT buffers, ICGx4 gates and its own buffer on each SRAM clock pin. The SRAMs hung on a leaf buffer had slowed that leaf by 90 ps. These figures use the flow's M5 estimate, which read 325 ps where the routed partition gave 283 ps, so the insertion limit of 595 ps is judged on the routed layout.

Global route
------------

The first global route, with a quarter of every layer's tracks held back, went into its extra iterations against overflow and was stopped at the tenth. With 5% held back above M3 (6a89cd2), a trial of two congestion iterations ended with 89,428 overflowing tracks: 41,887 on M4, 29,858 on M6 and 15,765 on M2, all horizontal. runs/letaba_decap_congestion.png shows the overflowing gcells in red over the SRAMs (M4, cyan) and the partition row. They cover the SRAMs between x = 210 and 275 um over the whole height of the SRAM row, where only M6 runs east and west, spread along the channel from x = 130 to 350 um, and gather on the lookup pair's west SRAM.

::

    M2   755696  293402  38.83%   7 / 1 / 15765
    M4   966941  432446  44.72%   6 / 0 / 41887
    M6  1038055  714961  68.88%   6 / 0 / 29858
    Total 6038151 2108607 34.92%  22 / 9 / 89428

The full run with 5% held back went on through all 30 extra iterations and ended with GRT-0116 at 158,037 overflowing tracks, more than the trial, the detours having spread the overflow onto M3 (74,107) and M2 (27,397). It does not converge, so the floorplan has to change.

::

    M2   755696  414395  54.84%   6 / 1 / 27397
    M3  1024838  597674  58.32%   1 / 6 / 74107
    M4   966941  499467  51.65%   7 / 1 / 10060
    M6  1038055  656066  63.20%   7 / 1 / 37334
    Total 6038151 2900694 48.04%  26 / 15 / 158037

The specification's track count puts C12 at 93% of its horizontal tracks, and the global router's own resources there are lower, since M2 and M4 end at the SRAMs and power straps take part of M6. The next floorplan needs more horizontal room in the centre: a taller channel and north strip than the 12 um that the plan allows, or buses moved off C12.
