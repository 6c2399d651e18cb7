Letaba-DECAP design review
==========================

The architecture was reviewed before design work by readers who had only the requirements and the architecture, and each fault below was shown with a failing case. DR-12 to DR-15 were found later by working cases through the same architecture. DR-16 to DR-25 were found during implementation, in floorplanning, runs, the protocol models and the benches. Every fault is fixed in the specification, and the later ones also in the RTL or the flow. Bench runs are ``+test=NAME`` of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An XPN SA at next PN 0x5_FFFF_FFF0 loses frames at the 2^32 wrap. The next low half 0x0000_0002 is joined to the old high half, every ICV fails and the SA never recovers. A late frame on a second port fails the same way.
     - high
     - The key bus carries the 64-bit window bottom, and the partition infers the PN from it by RFC 4303, Appendix A.
     - ``+test=replay`` (2^32 wrap with losses, late frames on a second port)
   * - DR-2
     - An index is deleted and reinstalled at PN 1 while a frame of the old SA at PN 2^40+5 is in flight. The old frame's record writes next PN 2^40+6 into the new SA, which then rejects everything. A ring write between the loop's read and write-back is lost as well.
     - high
     - A scoreboard holds the index of every frame until its replay write-back. Key, context and replay writes to a held index wait, and an install clears the lookup entry first and writes it last.
     - ``+test=install`` (index 37 reinstalled under a 1,522-byte frame at a high PN), ``+test=resets`` (write held at ``rst_n``), ring protocol model
   * - DR-3
     - The ``div_sync`` stages were scan flops, so scan shift released each partition's counter on a different edge and the dividers came out of phase.
     - high
     - The ``div_sync`` stages and the counters are plain flip-flops on the ungated clk_core, and the load is gated by scan_mode low.
     - ``+test=divider`` (sync pulse inside scan shift)
   * - DR-4
     - ``rst_n`` alone reset the dividers. clk_q and clk_h stopped with ``mac_tready`` and ``fab_tvalid`` high, the MAC and fabric saw false transfers, and the dividers restarted out of phase.
     - high
     - The dividers never reset or stop, only ``div_sync`` sets them, and the divided domains take a synchronous reset with their clocks running. The credit rule across a reset is stated.
     - ``+test=resets``
   * - DR-5
     - An ESP packet with 255 bytes of padding has a 273-byte tail, so a 272-byte holdback let one padding byte out and the frame left one byte long, marked good.
     - high
     - The holdback is 273 bytes (18 words).
     - ``+test=esp`` (padding of 0, 254 and 255 bytes at every tail alignment)
   * - DR-6
     - Without moves, random SA sets filled all four slots of a key at the 447th install in the median and the 141st at worst.
     - high
     - An install moves entries up to two levels inside one read-modify-write sequence, writing each copy before the old slot is overwritten, while lookups wait.
     - ``+test=install`` (512 random keys under traffic, a two-level move with frames of the set running, FULL)
   * - DR-7
     - An XPN context (H, salt, SSCI) fills its word and leaves no bit for the nonce format, and an IPv6 ESP key of SPI and address does not fit an entry.
     - high
     - Mode flags live in the lookup entry, and a unicast ESP SA is keyed by its SPI alone.
     - ``+test=macsec``, ``+test=esp``
   * - DR-8
     - At the cut between ports 0 and 1 the top's buses needed 753 horizontal tracks against 437 in the channel.
     - high
     - Requests shrink to 69 bits, only ``sa_req_`` and ``sa_rsp_`` stay in the channel, and the other buses run on M6 over the SRAM row. The specification counts the tracks by cut and layer.
     - top global route congestion, planned
   * - DR-9
     - With a 16-bit GHASH digit a 64-byte MACsec frame with an SCI needs 32 cycles of multiplies against 28 of AES, so a saturated port ran at 16 cycles a block.
     - high
     - ``GHASH_DIGIT`` is at least 19 (7 cycles a multiply).
     - ``+test=workload`` (``block_cycles``)
   * - DR-10
     - The pass-through stages are 290 um apart, and arrivals of 450 and 550 ps meet the 100 ps skew target but fail sign-off's port register check (44 ps on clk_core).
     - high
     - Port registers are kept within 25 ps of their clock's mean arrival, and both stages hang on one balanced branch.
     - sign-off port skew at both levels, planned
   * - DR-11
     - The partitions sat on the south core edge, so each ``mac_`` port met a partition pin with no room for its buffer.
     - high
     - A strip of about 3 um along the south edge holds the top's port buffers.
     - sign-off port buffer check at the top, planned
   * - DR-12
     - Nothing cleared the lookup SRAMs after power-up or reset, so random valid bits filled buckets and could match keys, and a reset between the copy and the overwrite of a move left two copies.
     - high
     - After every ``rst_n`` all 256 words of both lookup SRAMs are written zero before any lookup or ring write is served, with ring writes answered BUSY meanwhile. ``rst_n`` deletes all SAs.
     - ``+test=resets`` (rst_n in each clk_q phase, ring writes BUSY until table 6 is read)
   * - DR-13
     - A frame without an SA had no defined outcome, and its last word, waiting for a replay answer that never came, could hang its port.
     - high
     - Frames without a SecTAG or ESP header (CLEAR) or with a lookup miss (NOSA) are forwarded unchanged with their status. Every frame sends one replay record, with ``rpl_hit`` = 0 when it has no SA, and such a record is answered without an SRAM access.
     - ``+test=errors`` (clear, runt and truncated frames, bursts of them behind 1,522-byte frames on all ports)
   * - DR-14
     - A ring write that arrived while an earlier one waited for the scoreboard was lost, and software could not tell.
     - high
     - Every executed message returns with a status in its trailer, ACCEPTED or BUSY. BUSY changes nothing, and software sends the message again.
     - ``+test=install`` (a second write while one is held), ``+test=resets``
   * - DR-15
     - MACsec frames without an SCI in the SecTAG could not be looked up.
     - medium
     - SC = 0 with ES = 1 uses the source MAC address with port identifier 1. SC = 0 with ES = 0 uses a per-port SCI register written over the ring (``WR_SCI``).
     - ``+test=macsec``
   * - DR-16
     - The middle cut C12 needed 1,987 of 2,186 horizontal tracks (91%) once the top's own buses were counted, with the SRAM row's M6 full.
     - high
     - The channel and the north strip stay within their 12 um limits, every bus is assigned a band and layer by cut, and the overflow at C12 takes the channel's M4, M6 and M2. At the derived outline C12 uses 1,987 of 2,134 tracks (93%). No horizontal bus may be added at the top without a new count.
     - top global route congestion at C12, which overflowed (r10, see DR-22)
   * - DR-17
     - The partition did not fit its planned 87 x 74 um. The first synthesis needed 6,713 um2 against 6,267 um2 of rows (107%).
     - high
     - The outline is derived from the placed partition at 58% utilization (``make outline``): partition 110.862 x 111.240 um, die 444.5 x 222.5 um.
     - run r01 (First placement of both levels) and later runs
   * - DR-18
     - Runt frames queued behind a long frame on all four ports reach ``replay_check`` as a burst of records once the long frame ends, and the burst could overflow a port's 19-entry record FIFO and lose a record.
     - high
     - Each port has a 32-entry order queue, a 2-entry loop queue for records with an SA and a 16-entry result queue, and records without an SA skip the loop. The order queue holds at most 31 records.
     - ``+test=errors`` (runt bursts behind 1,522-byte frames on all ports), ``replay_check`` unit bench (worst four-port pattern, 28 records)
   * - DR-19
     - A ring write held in the handshake at ``rst_n`` could be executed after the lookup clear, so a write from before the reset landed in the emptied tables (ring protocol model counterexample, a window bottom read from another SA).
     - high
     - The core drops a write held at ``rst_n`` without executing it, table 6 reports the reset in bit 30, and writes are BUSY until a read of table 6 has reported it.
     - ``+test=resets``, ring protocol model
   * - DR-20
     - With moves of one level, 4.9% of random sets of 512 keys ended FULL before the 512th install.
     - high
     - An INSERT moves entries up to two levels, which leaves 7 of 50,000 random sets FULL.
     - ``+test=install``
   * - DR-21
     - A frame of 2,041 to 2,047 bytes takes 256 MAC beats, and the parser's 8-bit beat index wrapped, which stopped the port.
     - high
     - The beat index is 9 bits.
     - ``+test=macsec``, ``+test=esp`` (longest frames)
   * - DR-22
     - At the derived outline the top's global route overflowed by 89,428 tracks after two congestion iterations and by 158,037 after thirty, over the centre of the SRAM row where only M6 runs east and west (r10). The placed top had 2,573 nets across C12 against the 1,987 of the count, because the logic that the SRAM columns cannot hold spreads east and west of them.
     - high
     - The pass-through stages move to the ends of the north strip, so that their 520 wires leave the SRAM row's M6. The die grows north by 30.24 um to a north strip of 41.82 um and a die of 444.528 x 252.720 um (445.824 um wide since DR-24), the channel staying at 11.34 um. Placement at the top is routability-driven, and clk_core enters at the mouth of the channel.
     - top global route trials and full run (r14)
   * - DR-23
     - On the top's global route the clock trees fell apart: clk_core insertion 1,078 ps and skew 704 ps, against 683 ps on estimated wires (r14). Clock nets whose pins lie on both sides of an SRAM had only M6 to cross on, and the router's congestion passes pushed them over the north strip, up to 357 um longer than their pins' span. Routed alone, the same tree read 705 ps. The partition clock pins also sat behind the SRAM row's tree and took clk_core at 352 ps.
     - high
     - The top routes its clock nets globally first and its signal nets around them, the clock routes held. The four partition clock pins get a trunk of their own along the channel, balanced from its centre, and the top's tree and the trunk are brought level with delay buffers. The clk_h divider takes clk_core over a chain of repeaters.
     - top global route trials (r15)
   * - DR-24
     - The top's detailed router found no access point on any partition pin (DRT-0073 on the first connected pin of each copy, r15). The partition was 110.862 um wide, not a multiple of the 0.048 um M5 pitch, so the four abutted copies put their M5 pins 12, 6, 24 and 6 nm off the top's M5 tracks. A copy moved 12 nm onto the grid had its pins found. Routed so, the router then found no path from the SRAM pins: the SRAM row started at 126.36 um, which put the SRAMs' M4 pins 24 nm off the top's M4 tracks.
     - high
     - The partition's width and the top's margins are whole multiples of 0.432 um, the least multiple of the site and the M5 pitch: partition 111.024 x 111.240 um, die 445.824 um wide. The SRAM row starts on a multiple of 2.16 um (M4 pitch and row), at 127.44 um, with the port strip 1.08 um taller: die 445.824 x 253.800 um. The top's floorplan stops on a partition origin or an SRAM row off those grids.
     - pin-access trials and the detailed route of the top (r15)
   * - DR-25
     - The channel that the plan keeps for wires held 10,081 top cells (r20), and 95% of the top's detailed-route violations lay there (r21: 19,541 after nine iterations). The merger, unfenced, sat by its partitions' pins, and its lane choice crossed the die: clk_h missed by 1,046 ps on the global route before repair (r22).
     - high
     - Every other row of the channel is cut under the SRAM row's span, and the merger is fenced on the north core edge over the fabric pins. On r26 the channel held 4,795 cells and none of the route's violations, and the top met timing after repair on its global route (+30.2 ps setup, +10.9 ps hold at SS). The merger's fence first took its members by name, so its unnamed combinational cells packed the rows along the fence (r26: 6,633 route violations there and above the key banks). It now also takes the cells of the merger's own input and output cones and the buffers made inside it, and r30's detailed route left 358 violations, none along the fence.
     - placement trials (r25) and the top's run r26
   * - DR-26
     - The skew target gave no measure. Over both levels clk_core read 340.6 ps between its earliest and latest register (r37's sign-off output), and the earliest were the counter registers of the five dividers, which the tree builder taps early so that the divided clocks start with clk_core's leaves.
     - medium
     - Skew is the spread of clock arrival over a domain's register and SRAM clock pins on the flat layout. A divider's counter register is its divided clock's source, as a generated clock's register is a through pin to the tree builder, so flat timing names it and leaves it out of clk_core's figure (specification, Clock tree).
     - flat timing on the partition's sign-off output (r45), clk_core 78.6 ps with u_port_clock.q_out left out
   * - DR-27
     - In shift, scan_clk reaches its registers over both levels between 332 and 891 ps (r37). The partitions' chain 7, which shifts on scan_clk inside the partition, starts at a register clocked at 941 ps, while the top times its scan_in port at the 579 ps mean of the top's own scan_clk registers, so flat hold misses by 172.5 ps at SS.
     - high
     - scan_clk's trunk to the top's clk_h mux and to the four partition pins is to be balanced against the partitions' internal scan_clk path, so that scan_clk meets the 100 ps of every domain and shift hold passes flat. A lockup latch goes only where a chain joins two trees. On r44 the top's clk_h registers took scan_clk at a mean of 480.2 ps and the partitions' chain 7 registers at 676 to 703 ps, so flat shift hold missed by 32.3 ps at SS on ``scan_in[31]``. The top's own sign-off does not see it, because the partition's timing views are written in func, where the scan inputs are timed against clk_core's mean. The balance needs the partitions' shift insertion written with their views and a delay stage on the top's branch to the clk_h mux. Open: no run has built it yet.
     - flat timing in shift (r37, r44)

The static IR drop estimate at the top (1.6 to 1.9% with feed points on a 40 um pitch) leaves little margin under its 2.0% share. It is a risk for the power grid, not a fault.
