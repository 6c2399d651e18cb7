r54 and r55: the top's router markers at the mouths of key bank 0's logic column
================================================================================

Both runs take the top (``letaba_decap``) from its floorplan on r53's partition, with ``make final-top``
at 8 threads a stage and 12 for the detailed router, which stops after iteration 12 since a8ce768
(r53's router made no progress in iteration 13 for over 30 minutes).

What r53 left
-------------

r53's markers after iteration 10 (127) lay in the channel under ``u_key_dist.u_context_ram0``'s
south-west corner. Read again in this session (r53's reports/route_drc.rpt-10.rpt and its saved
global-route database), they gather at x 203 to 207 um and y 120 to 126 um, and at three more
points 5.4, 16.2 and 21.6 um east of it, each on an M5 strap pair of the top's grid: 28 of the
127 are shorts or spacing against those straps' M3 and M4 via pads, which stand at every rail of
the channel. Measured on r53's grid (the check of a8ce768, run on r53's pdn database), the M5 strap
pair of ``u_context_ram0``'s pin edge stood on it (VDD strap over the edge, VSS strap 0.07 um
outside), ``u_key_ram0``'s pin edge was 0.206 um from a strap and every other pin edge 1.3 um or
more; the check failed on those two SRAMs, as it should.

r54: the SRAM row moved off the straps (a8ce768)
------------------------------------------------

r54 moved the SRAM row by whole sites to where its pin edges stand farthest from the M5 straps:
-0.864 um, every pin edge at least 0.670 um from a strap (pdn stage's own measure). Placement,
the tree and the global route ran as before (global route setup +30.8 ps and hold +10.1 ps at SS
before the hold stages). The detailed route was worse than r53's: 38,849, 11,675, 9,634, 4,150,
3,372, 2,883, 2,610, 2,417 and 2,127 violations after iterations 0 to 8, against r53's 844 after
iteration 4 and 260 after iteration 8. It was stopped in iteration 9.

Its markers after iteration 5 (2,883; runs/r54_route_drc.png, drawn by scripts/congestion_image.py
over r54's global-route layout) lie at both ends of ``u_context_ram0``'s pin edge: 1,573 in the
10 um box above its north-west corner (x 200 to 210 um, y 210 to 220 um, shorts and end-of-line
keep-outs on M2 to M4 between signal nets of the north strip's cells), 485 and 148 in the channel
below its south-west corner, and most of the rest along the SRAM's north edge east of the corner.
The counts of signal pins in 5 x 5 um bins do not single these places out: the bin above the
corner held 361 pins at 62.6% cell area, and bins of 380 pins at 40 to 45% routed clean elsewhere
on r53 and r54.

These are the two mouths of the logic column between ``u_key_ram0`` and ``u_context_ram0``, into
which both SRAMs' pins open. r30 had 201 markers below that column and 159 along the SRAM row's
top edge (runs/r30_route_drc.png), r36 117 at the south end of ``u_context_ram0``'s pin edge and 37
at its north end (runs/r36_route_drc.png), and r46 to r53 their last markers at its south end.
The rows along each pin edge are cut back 1.08 um beyond the halo, but only as far as the SRAM's
own height, so the wires that run along the edge meet full rows of cells at both of its ends.

r55: the pin-edge cut runs on past the SRAMs' ends (fc3ee9d)
------------------------------------------------------------

r55 puts the SRAM row back in the centre and lets the pin-edge row cut run 5.4 um past both ends
of each pin edge, into the channel and the north strip (402 rows cut, against 312), so that the
wires along the edge leave it through free rows. It changes nothing else against r53's floorplan.

Placement read setup +21.6 ps and hold +14.5 ps at SS (estimated wires). Within 10 um of the two
ends of each key bank 0 pin edge the placed cells covered 28 to 38% of the box, against 33 to 49%
on r53's and r54's global-route databases (the scratch count of this run's placed database and of
the two earlier global-route databases, so repair buffers are in the latter only). The global
route after repair read setup +30.8 ps and hold +10.1 ps at SS, with no overflow.

The detailed route's violations after iterations 0 to 9 were 36,917, 7,946, 6,055, 1,056, 534,
372, 218, 144, 119 and 76 (r53: 38,116 ... 231 after iteration 9), iterations 5 to 9 taking 1.5 to
2.5 min each. Its 372 markers after iteration 5 (runs/r55_route_drc.png, over r55's global-route
layout) leave the north mouth: 326 lie in the channel below ``u_context_ram0``, x 200 to 230 um and
y 116 to 128 um, as r53's did, and 46 elsewhere (35 at x 260 to 270 um along the SRAM row's north
edge). 37 of the 372 involve VDD or VSS.

Iteration 10 was the router's first on guide tiles. It ran on one thread with its log at 10% and
76 violations for about 40 minutes, and then went on: 36, 36 and 7 violations after iterations 10
to 12, 2 h 12 min in all, and the route stage saved its layout with 7 (FLOW-MISS). The top's router
bound stays at 13 iterations. ``make final-top`` then ran the top's eco_setup, eco, eco_hold and
eco_slew stages and was in eco_fix_slew when the session ended; their figures have not been read.

Still open: the channel below ``u_context_ram0``'s south-west corner, where the key unit's read
registers meet ``u_port1``'s ``out_data`` and ``u_port2``'s ``sa_req_key`` pins, and the 7 markers
left there or elsewhere (their places have not been read); the top's eco_fix stages, final layout
and sign-off on r55.
