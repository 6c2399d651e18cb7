Letaba-DECAP specification
==========================

Letaba-DECAP decrypts four 10GbE ports of a packet broker before filtering. Each port carries MACsec frames (IEEE 802.1AE with XPN, GCM-AES-256 and GCM-AES-XPN-256) or IPsec ESP packets (AES-256-GCM, optionally in UDP on port 4500). The block checks the ICV and the replay window, strips the security headers, ICV and padding, and merges the plaintext of the four ports onto one 256-bit fabric bus. It is built in ASAP7 at 1.125 GHz at the SS corner (0.63 V, 100 C) with about 272,000 placed cells and eight SRAMs. The chip places twelve copies.

The design has two levels. The port partition ``letaba_port`` is hardened once and placed four times (``u_port0`` to ``u_port3``). The top ``letaba_decap`` holds the SA tables and everything shared by the four ports. Ports, registers, message formats and status codes are listed in the Letaba-DECAP interface, section Top ports and the sections after it.

Units
-----

The planned counts are the estimates from which the floorplan was first drawn, with ``GHASH_DIGIT`` at 16. The synthesized cells and flip-flops are those of r57's synthesis of the current RTL (commit f180b15). Synthesis keeps each unit's boundary through mapping and flattens the level only afterwards, and ``scripts/size_by_unit.py`` adds up its statistics (``synth_stat.txt`` in each level's build folder) by unit. A unit's count includes its clock gates, S-boxes and synchronizers and leaves out SRAMs. The estimates are not targets, and no cell is added or removed to meet them.

.. list-table::
   :header-rows: 1
   :widths: 9 12 24 8 9 8 30

   * - Level
     - Unit
     - Function
     - Cells planned
     - Cells synthesized
     - Flip-flops
     - Cause of the difference
   * - letaba_port
     - ``port_clock``
     - clk_q divider and clock mux, reset and ``div_sync`` staging
     - 100
     - 15
     - 6
     - six registers and the clock mux
   * -
     - ``mac_ingress``
     - clk_q capture of the MAC stream, 16 x 64-bit FIFO read on clk_core
     - 2,500
     - 5,511
     - 1,345
     - the FIFO is 16 x 74 bits (data, byte enables, last and user) of flip-flops, read through a 16-to-1 multiplexer
   * -
     - ``frame_parser``
     - Ethernet, one VLAN tag, SecTAG, IPv4 or IPv6, UDP 4500 and ESP headers, AAD and payload offsets
     - 2,000
     - 2,082
     - 352
     - as planned
   * -
     - ``sa_client``
     - SA request, next-frame bank of key, H, context, flags and window bottom, PN inference
     - 1,500
     - 2,501
     - 841
     - the bank (608 bits of key, H, context, PN and window) and a 128-bit beat register, each bit a flip-flop and an inverter
   * -
     - ``aes256_ctr``
     - one AES-256 round per cycle, key expansion on the fly, counter blocks from J0
     - 10,000
     - 14,252
     - 1,077
     - 20 S-boxes of 389 cells (7,780), and the round split in two stages, which holds the block and the 256-bit key schedule twice
   * -
     - ``ghash``
     - digit-serial GF(2^128) multiply (``GHASH_DIGIT``)
     - 6,000
     - 6,461
     - 251
     - ``GHASH_DIGIT`` is 19, the least that gives 7 cycles a multiply. Synthesized alone with the flow's settings, the unit takes 5,688 cells at 16 and 9,806 at 32
   * -
     - ``gcm_sequencer``
     - J0, AAD, data and length blocks through AES and GHASH, ICV compare, frame status and replay record
     -
     - 4,534
     - 1,615
     - not estimated. It holds the frame's key, H, nonce, PN, ICV and E(J0) and three 128-bit block slots
   * -
     - ``realigner``
     - keystream XOR, header, ICV and padding strip, ESP tail holdback, 128-bit packing
     - 4,500
     - 7,175
     - 3,002
     - the holdback is 18 x 141 bits of flip-flops (2,538), each bit with an inverter
   * -
     - partition registers
     - block queue between parser and cipher, frame class and end records, pin registers
     -
     - 2,475
     - 1,149
     - not estimated. The block queue alone has 831 flip-flops
   * -
     - total
     -
     - about 26,000
     - 45,006
     - 9,638
     -
   * - letaba_decap
     - ``clock_reset``
     - reset synchronizers, reset and ``div_sync`` distribution, clk_h divider
     - 200
     - 24
     - 14
     - eight registers and three synchronizers
   * -
     - ``reg_ring``
     - ring protocol, handshake into clk_core, scoreboard, frame counters
     - 2,800
     - 6,046
     - 1,332
     - sixteen 32-bit frame counters (512 bits) and the 256-bit held request
   * -
     - ``hash_lookup``
     - four-port arbiter, two hashes, two lookup ways, install, move and delete, SCI registers
     - 2,000
     - 8,562
     - 1,108
     - registered outputs of both lookup SRAMs (512 bits), the SCI registers (256) and 7,454 cells of hash, compare, install, move and delete logic
   * -
     - ``key_dist``
     - key, context and window reads, five-beat key bus
     - 1,500
     - 5,909
     - 1,597
     - registered outputs of the four key and context SRAMs (1,024 bits) and the 256-bit ring answer
   * -
     - ``replay_check``
     - replay window read, check and write back, same-SA bypass, order, loop and result queues
     - 2,000
     - 10,613
     - 2,377
     - two record entries and a head a port with their 64-bit PNs (768 bits), the registered replay SRAM outputs (256), and the PN and its sums through five loop stages
   * -
     - ``merger``
     - word FIFOs, 128 to 256-bit packing, crossing to clk_h, credits
     - 5,000
     - 7,420
     - 3,301
     - four lanes of five 137-bit word slots (2,740 bits)
   * -
     - ``pass_through``
     - one clk_core stage of the 520-bit neighbor bus, placed twice (count for both)
     - 1,500
     - 2,080
     - 1,040
     - 520 flip-flops a stage, each with an inverter
   * -
     - top registers
     - a register on the top's side of every partition pin
     -
     - 2,594
     - 1,285
     - not estimated. Each of its 1,285 flip-flops has an inverter
   * -
     - total
     -
     - about 16,000
     - 43,248
     - 12,054
     -

Most of the difference is in registers. Synthesis maps every register to ``DFFHQNx1``, whose only output is inverted, so a register that stores bits and passes them on unchanged (FIFO, queue, pipeline and pin registers) takes a flip-flop and an inverter for each bit, where the estimates counted about one cell. The partition holds 7,244 inverters and the top 5,444. Scan insertion swaps each flip-flop for a scan flip-flop (``SDFH``) one for one, which adds area but no cells.

The units take 6,222.6 um2 in the partition and 6,452.4 um2 at the top. Once the partition is flattened, 33 cells of ``ghash`` drive nothing and are removed, and one tie cell is added at each level, so the written netlists hold 44,974 and 43,249 cells. Sign-off's size check reads these netlists against the 52,000 cells for the partition and 32,000 for the top in the locked limits, and passes a netlist of up to 1.5 times that, buffers and ties aside. The partition passes it (r57); the top's last sign-off run that read it, r46's, was of the RTL before ebc4fa3 and passed it.

Placement, the clock tree and the repair stages add the buffers below, and the flow removes one tie cell of each netlist. ``scripts/placed_by_origin.tcl`` counted them on r39's final databases, whose totals equal r36's partition and r37's top. The top's clock tree includes the 21 trunk, SRAM clock and divider repeater buffers that its clock script places. Taps (1,636 and 6,773) and fill are not counted.

.. list-table:: Planned size, corrected
   :header-rows: 1

   * - Cells
     - letaba_port
     - letaba_decap
   * - synthesized, written netlist (r39)
     - 44,643
     - 43,265
   * - clock tree
     - 2,295
     - 1,779
   * - hold buffers
     - 4,470
     - 3,602
   * - other repair buffers
     - 1,469
     - 7,602
   * - port buffers
     - 524
     - 1,775
   * - tie cells, less the netlist's one
     - 71
     - 129
   * - placed (r36, r37)
     - 53,472
     - 58,152
   * - copies
     - 4
     - 1
   * - placed, all copies
     - 213,888
     - 58,152

The planned size is therefore about 44,600 synthesized and 53,500 placed cells for the partition and about 43,300 and 58,200 for the top. The block totals 221,837 synthesized and 272,040 placed cells, where the first estimate was about 120,000 placed cells (26,000 a partition and 16,000 at the top). For later area recovery, ``pass_through`` and the top's pin registers are larger than their function needs, since half of their cells (1,040 and 1,285) are inverters on flip-flop outputs.

SRAMs, clock muxes, clock gates and synchronizers are instantiated only through the wrappers ``sram_256x256``, ``sram_256x128``, ``clock_mux``, ``clock_gate`` and ``sync_cell``. Flip-flops have synchronous resets only, because the kit's scan flip-flops have no asynchronous reset.

Data flow
---------

``mac_ingress`` captures each 64-bit beat on clk_q and writes it into a FIFO that the parser reads on clk_core. The parser finds the SecTAG or the ESP header and sends the lookup key to ``hash_lookup``. A MACsec key is the SCI with the association number (AN), and an ESP key is the SPI alone, as RFC 4301, section 4.1 allows for unicast SAs. On a hit ``key_dist`` broadcasts the SA's key, H, context, mode flags and window bottom in five beats of the shared key bus, and the port captures the beats marked with its own valid. The AES engine encrypts J0 for the tag mask and then the counter blocks. GHASH absorbs the AAD, the ciphertext and the length block. The realigner XORs the keystream into the ciphertext, drops everything that is not plaintext and packs 128-bit words toward the merger. While the parser is stalled, ``mac_ingress`` loads its oldest beat into its read register without waiting for the parser, so it holds 17 beats (16 FIFO entries and the read register) before ``mac_tready`` falls. At the top ports these 17 beats are seen only added to the beats that the parser holds when it stalls, which depend on its window and on the frame's header and are not fixed here. The figure is therefore checked by the unit testbench of ``mac_ingress`` and not by the top-level testbench.

At the end of every frame the port sends one replay record (SA index, inferred PN, ICV result) to ``replay_check``. For a frame whose ICV passed, the SA's next PN and bitmap are read, checked and written back within 6 clk_core cycles. The merger holds each frame's last beat until that answer has arrived, then sends it with the frame status in ``fab_tuser``. Frames stay whole per port, and beats of different ports interleave on the fabric bus.

Because the ESP pad length is only known at the end, the realigner holds back the last 273 bytes (18 words), which covers 255 bytes of padding, the pad length, the next header and the ICV. It keeps the end of each ESP frame (the payload's length and the frame's status) in a queue of four records, from the frame's last word until that word leaves the holdback. A full queue stops the realigner's input, so four records let the next frame's words in while the ends of short frames wait for the merger. SRAM outputs are registered before any logic.

Throughput
----------

One AES-256 round per cycle gives one block every 14 clk_core cycles, 128 bits x 1.125 GHz / 14 = 10.29 Gb/s a port, above the 10 Gb/s line. The line time below counts the frame with its FCS and 20 bytes of preamble and gap. The MAC removes the FCS, so the block sees 4 bytes less.

.. list-table::
   :header-rows: 1

   * - Frame on the wire
     - Line time (clk_core cycles)
     - AES blocks (J0 and data)
     - AES cycles
   * - 64 bytes, MACsec with SCI
     - 76
     - 2
     - 28
   * - 1,522 bytes, MACsec with SCI
     - 1,388
     - 94
     - 1,316

A minimum MACsec frame with an SCI needs four GHASH multiplies (two AAD blocks, one data block, the length block) inside its 28 AES cycles, so a multiply may take at most 7 cycles. A multiply takes ceil(128 / ``GHASH_DIGIT``) cycles, so ``GHASH_DIGIT`` is at least 19. Its legal range is 19 to 32 and the default is 19. If a round does not fit one clk_core cycle at SS, the round is split in two stages that interleave two counter blocks, which keeps 14 cycles a block. The engine sets its result valid on the 28th clk_core edge after the edge that accepts a block, whichever stage the block enters, while its result register is free. The top ports see this latency only within the latency of a frame, which also holds parser, GHASH, realigner and merger cycles that are not fixed here, so it is checked by the unit testbench of ``aes256_ctr`` and not by the top-level testbench.

The throughput figure ``block_cycles`` is measured by the workload run for each port over the frames marked for it. It is the number of clk_core cycles from the fabric beat that ends the first marked frame to the beat that ends the last, divided by the AES blocks (J0 and one per 16 bytes of ciphertext) of every marked frame after the first, and the figure is the largest of the four ports. A frame ends up to about 80 cycles after its last AES block, depending on its length and on the other ports' beats on the fabric. The workload therefore repeats one sequence of frame lengths on each port, with the same blocks on every port, and marks the frames from the first of the second repetition to the first of the last. Both ends then see the same frame under the same traffic, so their latencies cancel. The run fails when the two end frames are not equal. A second run, ``workload_esp``, sends the same sequence of ESP frames on all four ports, a short frame after longer ones: 138, 1,410, 1,518, 1,102, 958 and 450 bytes (331 AES blocks), four times, marked from the first frame of the second pass to the first of the fourth. A run whose figure exceeds the limit fails.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Serves
   * - clk_core
     - port ``clk_core``
     - 888.888
     - crypto, lookup, replay, merger input, pass-through
   * - clk_h
     - divide-by-2 in ``clock_reset`` (``u_clock_reset/u_clk_h_mux``)
     - 1777.777
     - merger output, fabric ports, credits
   * - clk_q
     - divide-by-4 in each ``port_clock``
     - 3555.555
     - MAC ingress
   * - ring_clk
     - port ``ring_clk``
     - 10000
     - register ring, asynchronous to all others
   * - scan_clk
     - port ``scan_clk``
     - 10000
     - scan shift only

clk_core, clk_h and clk_q are related, and every crossing between them is timed. Only the ring crossing uses synchronizers. Setup uncertainty is 3% of each period and hold uncertainty is 8 ps at SS and FF.

Dividers and div_sync
~~~~~~~~~~~~~~~~~~~~~

Each of the five dividers (clk_h at the top, clk_q in each partition) is a counter on the ungated clk_core, never reset and never on a scan chain. Its output register drives a ``clock_mux`` (I0 the divided clock, I1 scan_clk, select scan_mode), on whose output the generated clock is defined. The clk_h counter has one bit and the clk_q counter two. The output register loads 1 when the next count is 1 (clk_h), or 1 or 2 (clk_q).

The ``div_sync`` pulse sets all five counters to zero on the same clk_core edge. The top registers the port in ``ds0`` and ``ds1``. The partitions register ``ds1`` once more in ``ds2`` and the top's clk_h divider in ``ds2_top``, and ``ds2 & ~scan_mode`` loads the counter. These stages are plain flip-flops on the ungated clk_core, kept off the chains, so scan shift cannot move the phase.

Let E be the clk_core edge that samples ``div_sync`` high at the top port. All five counters load zero at edge E+3, and clk_h and clk_q rise at E+4. clk_h then rises every 2 edges and clk_q every 4 edges after E+4, and clk_q is high for 2 of its 4 cycles. A pulse that agrees with the current phase changes nothing. A pulse that moves the phase shortens one divided cycle, so the phase may be moved only while the divided domains are in reset or idle. The chip must pulse ``div_sync`` at least once while ``rst_n`` is asserted, before the first release, because the counters have no defined phase until then.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - all five as above
   * - shift
     - 1
     - 1
     - clock muxes select scan_clk, clk_core still clocks its own domain and the divider counters

The partition has 8 scan chains and the top 8, 40 top scan ports in all. Every flip-flop except the divider counters, the ``div_sync`` stages and the synchronizer flip-flops is a scan flop. Each chain stays within one clock domain, so no chain crosses between clock trees and no lockup latch is needed. The scan ports are in the RTL with ``scan_out`` tied low, and the chains are inserted after synthesis.

Resets
------

``rst_n`` and ``rst_ring_n`` are asynchronous and active low at the ports. ``rst_n`` is synchronized to clk_core by a ``sync_cell`` and then registered in ``rs0`` and ``rs1`` at the top. The partition pin ``core_rst_n`` carries ``rs1``, and each partition registers it once more in ``rs2``, while the top's own units take ``rs2_top``. Every clk_core flip-flop of both levels therefore leaves reset on the same edge. The clk_q domain takes ``q_rst_n``, a clk_q flip-flop of the partition's clk_core reset, and the clk_h domain takes ``h_rst_n``, a clk_h flip-flop of the top's. The dividers keep running in reset.

``rst_ring_n`` goes through a ``sync_cell`` on ring_clk to reset the ring domain, and through a second ``sync_cell`` on clk_core to reset the core side of the ring handshake.

While a domain is in reset none of its ports takes a transfer: ``mac_tready`` is low, ``fab_tvalid`` is low, ``fab_credit`` is ignored, and ring words are neither taken nor forwarded. The pass-through stages have no reset and keep passing the neighbor's bus.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``rst_n`` must cover
     - clk_core cycles
   * - input ``sync_cell``
     - 2
   * - ``rs0``, ``rs1``, ``rs2``
     - 3
   * - ``q_rst_n`` reaching the next clk_q edge, then one full clk_q cycle in reset (clk_h is covered)
     - 8
   * - ring handshake: the ring side sees the core's acknowledge fall (2 ring_clk synchronizer cycles and 1 more) and its request fall reaches the core (2)
     - 36
   * - total, rounded up
     - 64

``rst_n`` must be held low for at least 64 clk_core cycles.

.. list-table::
   :header-rows: 1

   * - ``rst_ring_n`` must cover
     - ring_clk cycles
   * - input ``sync_cell``
     - 2
   * - core-side ``sync_cell`` and the acknowledge falling (3 clk_core cycles)
     - 1
   * - ring-side acknowledge synchronizer seeing it
     - 2
   * - input and output stages of the ring
     - 2
   * - total, rounded up
     - 8

``rst_ring_n`` must be held low for at least 8 ring_clk cycles.

One domain alone
~~~~~~~~~~~~~~~~

``rst_n`` alone resets the clk_core, clk_h and clk_q logic of both levels. It deletes every SA. Frames in flight are lost, the credit count returns to its reset value, the SCI registers and frame counters return to zero, and ``mac_tready`` is low until ``q_rst_n`` is released. After the release ``hash_lookup`` writes zero into all 256 words of both lookup SRAMs, one word a cycle. During the clear the port lookups wait, and every ring write is answered BUSY. The key, context and replay SRAMs keep their contents but cannot be reached until their SAs are installed again. A ring write held when ``rst_n`` is asserted is dropped. The core acknowledges it without executing it, and the result of a dropped INSERT or DELETE is not recorded. A held ``RD_REQ`` is served after the clear. After every ``rst_n`` except the first after power-up, bit 30 (reset seen) of table 6 is set, and every ring write is answered BUSY until an ``RD_REQ`` of table 6 has reported the bit, which clears it. Reads are served meanwhile. This tells software that a write it saw ACCEPTED may have been lost, and that the SAs must be installed again. The exact rules are in the Letaba-DECAP interface, section Read tables. The ring keeps forwarding through an ``rst_n`` reset.

``rst_ring_n`` alone resets the ring domain and the core side of the ring handshake. Words on the ring inside the block are lost. After the release the rest of a message that was cut is passed on unchanged up to the next gap in ``ring_in_valid``, so its data words are never taken for a header. A held request that the core had not started is dropped. A table access that a unit had started finishes, and its answer (read data or INSERT and DELETE result) is dropped. The read buffer becomes not valid and the result code of the last result reads zero. SA tables, frames and counters are not affected.

Frame formats
-------------

Frames of 16 to 2,047 bytes (without FCS) are processed. A shorter frame is MALFORMED whatever it holds.

A frame that ends before its class is known is MALFORMED and leaves unchanged. This is a frame that ends inside the EtherType of its 802.1Q tag, the first 8 bytes after an IPv4 or IPv6 EtherType, the first 16 bytes of an IPv4 header of version 4, the rest of an IP header that carries protocol 50 or 17, or a UDP header.

MACsec
~~~~~~

A MACsec frame is untagged: DA, SA, EtherType 0x88E5, the SecTAG, the secure data and a 16-byte ICV. The SecTAG is the TCI/AN byte, the SL byte, a 4-byte PN and an 8-byte SCI when SC is 1. A SecTAG behind an 802.1Q tag is not parsed, and the frame is CLEAR.

When SL (bits 5:0 of the SL byte) is zero, the ICV is the last 16 bytes of the frame. A nonzero SL is the length of the secure data, the ICV follows it, and any bytes after the ICV are padding, which is dropped.

Whatever its lookup, the frame is MALFORMED when the V bit is 1, when E or C is 0, when bit 7 or 6 of the SL byte is set, or when it is too short for its SecTAG, one byte of secure data and its ICV (with a nonzero SL, for its SecTAG, SL bytes and ICV). The secure data must hold at least one octet (IEEE 802.1AE-2018, section 9.12). A frame that ends inside its SecTAG or right after it is not looked up.

The lookup key is the SCI with the AN. Where SC is 0 the SCI is formed as shown below.

.. list-table::
   :header-rows: 1

   * - SC
     - ES
     - SCI used
   * - 1
     - any
     - the SCI field of the SecTAG
   * - 0
     - 1
     - source MAC address with port identifier 0x0001
   * - 0
     - 0
     - the port's SCI register (``WR_SCI``), for point-to-point links

The AAD is DA, SA and the SecTAG (EtherType included). The nonce is SCI (64) followed by the 32-bit PN for a plain SA, and (SSCI (32) followed by the 64-bit PN) XOR salt (96) for an XPN SA. The output is DA, SA and the plaintext, with SecTAG and ICV removed.

ESP
~~~

ESP is accepted in IPv4 (EtherType 0x0800, version 4, any IHL from 5 up, protocol 50) and in IPv6 (EtherType 0x86DD, next header 50, no extension headers), each optionally after one 802.1Q tag. An IPv4 EtherType with another version is CLEAR, and an IHL below 5 is MALFORMED. An IPv6 EtherType with another version is CLEAR. ESP in UDP (protocol or next header 17, destination port 4500) is accepted when the UDP payload has at least 8 bytes and its first 4 are not all zero. A shorter payload or a zero marker is a NAT keepalive or IKE, and the frame is CLEAR. The ESP packet is SPI (4), sequence number (4), IV (8), the ciphertext of Payload Data, padding, pad length and next header, and a 16-byte ICV. The UDP and IP length fields are not checked, and the packet ends with the frame.

A frame that ends inside its SPI, sequence number or IV, or right after the IV, is MALFORMED. A longer frame is looked up before its length is checked (RFC 4303, section 3.4.2), so a frame whose lookup misses is NOSA and unchanged however short it is.

The AAD is SPI and sequence number (8 bytes), or SPI, ESN high half and sequence number (12 bytes) when the SA has ESN. The nonce is the 32-bit salt followed by the IV. The output is the Payload Data alone, with the outer headers, padding, pad length, next header and ICV removed. The padding contents are not checked. A frame whose ICV passed is MALFORMED when the pad length and its two trailer bytes reach or exceed the plaintext, so that no Payload Data is left (the fabric bus cannot carry an empty frame). Such a frame still sends its record with the ICV passed, so its PN is checked and taken into the window. After a hit, a ciphertext shorter than 2 bytes is MALFORMED before any check. Fragmented packets are not reassembled.

Outcomes
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Frame
     - Status
     - Output
   * - class known, neither SecTAG nor ESP header
     - CLEAR
     - unchanged
   * - SecTAG or ESP header looked up, lookup miss
     - NOSA
     - unchanged
   * - ICV and replay passed
     - GOOD
     - plaintext as above
   * - ICV failed
     - ICV_FAIL
     - as for GOOD, untrusted. For ESP, when the decrypted pad length leaves no Payload Data, every decrypted byte, padding, pad length and next header included
   * - ICV passed, replay failed
     - REPLAY_FAIL
     - as for GOOD, untrusted
   * - ``mac_tuser`` on the last beat
     - MAC_ERROR
     - unchanged without a lookup hit. After a hit, DA and SA (MACsec) followed by the decrypted bytes from the start of the secure data or ciphertext, which may end before the frame does
   * - shorter than 16 bytes, ending before its class is known or no later than its SecTAG or ESP IV, V bit set, E or C bit clear, SL byte bit 7 or 6 set, IPv4 IHL below 5
     - MALFORMED
     - unchanged. The frame is not looked up and counts as no SA
   * - MACsec too short but looked up, ESP ciphertext shorter than 2 bytes after a hit, no ESP Payload Data
     - MALFORMED
     - as MAC_ERROR

MAC_ERROR takes precedence over every other status. Every frame, whatever its status, leaves the block with exactly one last beat and one status, in the order it arrived on its port.

The replay record of a frame carries ``rpl_hit`` = 1 once its lookup has hit, and ``rpl_icv_ok`` = 1 only when the ICV passed and the frame has neither MAC_ERROR nor a MALFORMED status other than for want of ESP Payload Data.

Security associations
---------------------

An SA has an index from 0 to 511. Index bit 8 selects the SRAM bank of the key, context and replay words, and bits 7 to 0 the address.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Macro
     - Word
   * - key 0, 1
     - fakeram7_256x256
     - AES-256 key, bits 255:248 the first key byte
   * - context 0, 1
     - fakeram7_256x256
     - H (255:128), salt (127:32), SSCI (31:0)
   * - lookup way 0, 1
     - fakeram7_256x256
     - entry of slot 1 (255:128), entry of slot 0 (127:0)
   * - replay 0, 1
     - fakeram_256x128
     - next PN (127:64), bitmap (63:0)

H is E(K, 0^128) and software writes it. The salt field holds the 96-bit salt of an XPN SA. For a plain MACsec SA it holds the SCI used in the nonce in bits 95:32 of the salt (bits 127:64 of the word), and for ESP the 32-bit salt in bits 95:64 of the salt. Unused bits are zero.

.. list-table::
   :header-rows: 1

   * - Lookup entry bits
     - Field
   * - 127
     - valid
   * - 126:125
     - kind (0 MACsec, 1 ESP)
   * - 124:123
     - AN (0 for ESP)
   * - 122:120
     - flags, bit 0 ESP, bit 1 64-bit PN (XPN or ESN), bit 2 UDP encapsulation expected
   * - 119:111
     - SA index
   * - 110:64
     - zero
   * - 63:0
     - SCI, or {32'b0, SPI}

Hashes and lookup
~~~~~~~~~~~~~~~~~

Flag bit 2 is kept for software and does not change how a frame is processed.

Both hashes run over nine bytes. Byte 0 is {4'b0, kind, AN}, and bytes 1 to 8 are key[63:56] down to key[7:0]. Each hash is a CRC-8 shifted in MSB first from an initial value of zero, with no reflection and no final XOR. Way 0 uses the polynomial 0x07 and way 1 the polynomial 0x9B, and the 8-bit result is the word address in that way. Slot 0 of a word is bits 127:0 and slot 1 bits 255:128. Both polynomials have the factor x + 1, so the two addresses of a key have equal parity. A lookup reads both words, compares valid, kind, AN and key in the four slots and returns the one match. Install guarantees that a key is never present twice.

Install, move and delete
~~~~~~~~~~~~~~~~~~~~~~~~

An INSERT of a key that is present is refused with EXISTS. Otherwise the entry goes to the first free slot in the order way 0 slot 0, way 0 slot 1, way 1 slot 0, way 1 slot 1. When all four are taken, the occupants are tried in that order. Each is tried first for a free slot in its other bucket (the other way, at that way's hash of its key), and then for an entry of that bucket, slot 0 first, that can move on to its own other bucket and leave its slot to the occupant. The first path found is taken, and the new entry takes the occupant's slot. A moved entry takes slot 0 of its new bucket when it is free, else slot 1. Two moves of an occupant therefore come before one move of a later occupant. The result is FULL only when no path of at most two moves exists. Every move writes the new copy before the old slot is cleared or overwritten, and the new entry is written last.

With this search cut to one move, 4.9% of random sets of 512 keys ended FULL before the 512th, against 7 of 50,000 sets with two moves, so any 512 SAs can be installed in practice.

Port lookups wait for the whole INSERT, moves included, so a served lookup never sees two copies of a key. A DELETE clears the matching slot, or returns NOTFOUND. Each INSERT and DELETE is one sequence of read-modify-write steps (the SRAMs have no write mask).

After every ``rst_n`` all 256 words of both lookup SRAMs are written zero before any lookup or ring write is served, so stale valid bits never fill buckets and a move cut by a reset leaves no second copy.

The top keeps one 64-bit SCI register per port, written by ``WR_SCI``. A MACsec request without SCI and ES (kind 2 at the partition) is looked up as kind 0 with that port's register as the key.

Scoreboard and frames in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scoreboard in ``reg_ring`` records, per port, the SA index of each frame from the cycle of its hit response, before ``key_dist`` reads anything, until the write-back of its replay record (at most 4 a port). A record without an SA holds no entry. A ring ``WR_KEY``, ``WR_CTX`` or ``WR_RPL`` to an index that the scoreboard holds is presented to ``key_dist`` or ``replay_check`` only once no frame holds it, and then stays presented until acknowledged. INSERT and DELETE never wait for the scoreboard. A frame keeps the key and context it received on the key bus to its end, and its record still updates the replay word of its index.

Software installs an SA with DELETE (of the old key, if any), ``WR_KEY``, ``WR_CTX``, ``WR_RPL`` and INSERT, in that order. The DELETE stops new lookups of the old SA, the writes then wait until the old SA's frames have drained, and the INSERT makes the new SA visible last. Software must write the key, context or replay word of an index only while no lookup entry points to it, which this order gives. The block does not check it, and a write to an index whose SA is installed and carries steady traffic can wait indefinitely.

Replay check
------------

The replay state of an SA is its next PN and a 64-bit bitmap in which bit i records that PN next_pn - 1 - i was received. For a record with an SA and a passed ICV, with PN p:

* p = 0 fails for MACsec and ESP, since neither sends it (for ESP, RFC 4303, section 3.3.3).
* p >= next_pn passes. The bitmap is shifted left by p - next_pn + 1 with bit 0 set, and next_pn becomes p + 1.
* next_pn - p > 64 fails as too old.
* bit next_pn - 1 - p of the bitmap set fails as a duplicate.
* otherwise it passes and that bit is set.

A failed check changes nothing. After a PN of 2^64 - 1, next_pn wraps to zero, so software must replace an SA before its PN reaches that value. A record without an SA (``rpl_hit`` = 0) or with a failed ICV is answered without an SRAM access and changes nothing.

The window bottom is next_pn - 64 when next_pn >= 64 and 0 otherwise. ``key_dist`` sends it on the key bus, including a write-back in flight. For an SA with flag 1 (XPN or ESN) the partition infers the 64-bit PN from the received low half L and the bottom B by the rule of RFC 4303, Appendix A: PN = {B[63:32] + (L < B[31:0]), L}. The rule also holds when the window has moved since the bottom was read. Without flag 1, PN = {32'b0, L}. For ESP with ESN, the inferred high half is also the ESN high half of the AAD.

Replay loop
~~~~~~~~~~~

Every record takes a slot in its port's order queue, which holds one bit a record (whether it has an SA) in frame order. A record with an SA also enters the port's loop queue, and its answer code comes back from the loop into the port's result queue. A record without an SA skips the loop. A port may answer when the head of its order queue has no SA or when its result is back, and a round robin picks one such port a cycle. Answers therefore leave at one a cycle and in frame order within each port. The answer codes are 0 good, 1 ICV failed, 2 replay failed and 3 no SA.

.. list-table::
   :header-rows: 1

   * - Queue, per port
     - Entries
     - Holds
   * - order
     - 32 x 1 bit
     - every record, marked with or without an SA
   * - loop
     - 2
     - records with an SA until they are issued
   * - result
     - 16 x 2 bits
     - answer codes of records with an SA until they are answered

Among the loop queue heads that may issue, a round robin picks one a cycle. A record with an SA and a passed ICV reads its replay word in stage 1, has the word in stage 3, is checked in stage 4 and writes the word back in stage 5. A record with an SA whose ICV failed passes the same stages without an SRAM access, so that its scoreboard entry is cleared in stage 5 like the others. Each replay bank (index bit 8) is one single-port macro, and the issue rules below apply to records that read the SRAM:

* No such record is issued in the cycle after another one, because stage 3 cannot take the state of a record in stage 4.
* A record issued 2 or 3 cycles after a record of the same SA takes that record's new state through the bypass from stage 5 or 6.
* A record that would issue 4 cycles after a record of its own bank waits one cycle, because the write-back of stage 5 owns the bank in the cycle of its read. A record of the other bank is not held.

Records of one SA therefore give the same result as records processed one at a time in issue order, at any spacing. Window bottom reads of ``key_dist`` and ring reads of table 2 follow the same rules. They and ring ``WR_RPL`` writes enter the loop only in a cycle in which no record issues, window reads first.

No record is ever lost, so the queues must hold what a port can send while the other three send at once. The depths follow from these bounds:

* A raw frame takes at least 2 cycles in the parser and the sequencer, and frames with an SA are at least 28 cycles apart (two AES blocks).
* At most F = 26 complete frames of a port can wait for their record to reach ``replay_check``: 16 ingress beats, 1 read register, 1 frame in the parser, 4 class FIFO entries, 2 frames in the sequencer and 2 record registers.
* New frames complete at most once per clk_q edge. Four ports at one frame per 4 cycles send exactly one record a cycle, which is the answer rate.
* The round robin gives a waiting port an answer at least every 4 cycles, and a record with an SA is answered at most L = 16 cycles after it arrives.

The order queue of a port therefore holds at most Q = F + ceil(L / 4) + 1 = 26 + 4 + 1 = 31 records, within its 32 entries. A record with an SA stays in the queues at most 4 (Q + 1) + L = 144 cycles, and records with an SA are at least 28 cycles apart, so at most 6 of them are held at once, within the 16 result entries. The worst four-port pattern of the ``replay_check`` unit bench peaked at 28 queued records. The bound must be recomputed whenever a FIFO depth in the partition changes.

Ring
----

The ring carries messages through all blocks of the chip on ring_clk. A message addressed to this block is executed and returned on the ring with its header marked done and a status in its trailer word. ACCEPTED means the request was taken into the block's single holding register. BUSY means nothing changed and software repeats the message. A write is answered BUSY while an earlier request is still held (including one that waits for the scoreboard), during the lookup clear after ``rst_n``, and after it until table 6 has reported the reset. A request waits in the holding register until the core has finished it. The result of an INSERT or DELETE (OK, FULL, EXISTS, NOTFOUND) is read afterwards with ``RD_REQ`` table 6. Formats, opcodes and tables are in the Letaba-DECAP interface, section Ring messages.

Ring requests cross into clk_core by a four-phase handshake. The ring side raises its request with the held data, the core side samples it through a ``sync_cell``, executes and raises an acknowledge, which the ring side samples through a ``sync_cell`` and answers by lowering the request. The held data is stable from the request until the acknowledge falls. Inside the core one table access is outstanding at a time. The unit that executes it (``hash_lookup``, ``key_dist`` or ``replay_check``) answers with a one-cycle acknowledge, and for an ``RD_REQ`` ``reg_ring`` loads the read buffer in that cycle with the OR of the answers. Each unit's answer is zero outside its acknowledge cycle, gated at its source, so no select fans out across the die from a unit's acknowledge. Such selects were the top's worst setup paths: from the replay unit's acknowledge on the global route of run r20 (-188.5 ps at SS), and, once that was gated at its source, from the key unit's acknowledge on the routed layout of run r26 (-84.6 ps at SS). The key unit also registers its answer beside its SRAMs, one cycle after the SRAM wrapper holds the word, since its table and bank select to the 1,024 select inputs and the wire across the die to the read buffer did not fit in one cycle on the routed layout of run r30 (-69.6 ps at SS). The selects that remained across a long wire are registers of their own, loaded a cycle ahead of their use: the INSERT and DELETE layout select in ``reg_ring``, loaded with the opcode, the key unit's one-hot beat and answer selects, and the replay unit's ring request, which the replay unit takes one cycle later, on the rising edge of its registered copy. On the routed layout of run r33 these four led the top's setup misses (-70.4, -47.0, -38.5 and -32.3 ps at SS).

Each SRAM is shared through a fixed-priority arbiter. The replay loop ranks first, then port lookups and key-bus reads, then ring accesses.

Fabric credits
--------------

The merger sends a beat only while it holds a credit, and the credit rules are in the Letaba-DECAP interface, section Fabric bus. ``rst_n`` sets the count back to its reset value whatever the receiver still holds, so the receiver must be reset with ``rst_n`` or drop its queued beats and the partial frame of each port.

Floorplan
---------

Size
~~~~

The outline follows from the placed partition at 58% utilization. ``make outline`` reads the placed partition, adds up its standard cells without taps and writes both die sizes into ``flow/outline.tcl``, which the floorplans of both levels read. The first estimate of 87 x 74 um gave 6,267 um2 of rows, and the first synthesized partition needed 6,713 um2 (107%), so the outline is no longer estimated. The cell counts are listed under Units.

The placed partition holds 7,013.8 um2 of cells, so its core needs 7,013.8 / 0.58 = 12,093 um2. The core height is a whole number of 0.27 um rows, and the partition's width a whole number of 0.432 um, the least multiple of the 0.054 um site and the 0.048 um M5 pitch, so that the pins of all four copies land on the top's M5 tracks (DR-24). Of all row counts the one that makes the die closest to twice as wide as tall is taken. With 408 rows and core margins of 0.54 um the partition is 111.024 x 111.240 um, with a core of 109.944 x 110.160 um at 57.9%. The outline of the RTL freeze had the width in whole sites only, 110.862 um.

The die is four abutted partitions and two margins wide, each margin 0.864 um, the top's 0.54 um core margin rounded up to the same 0.432 um grid: 4 x 111.024 + 2 x 0.864 = 445.824 um. The partitions start at x = 0.864 um, on the grid. The ends have no band of their own. The west pins sit above the partition row, and both pass-through stages sit at the ends of the north strip, which is wider than the SRAM row (see Placement). The height is the partition and the other bands, in whole rows.

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Height (um)
   * - core margin
     - 0.54
   * - port buffer strip
     - 4.32
   * - partitions
     - 111.24
   * - channel
     - 11.34
   * - SRAM row
     - 84.00
   * - north strip
     - 41.82
   * - core margin
     - 0.54
   * - die
     - 253.80

The die is 445.824 x 253.800 um, with an aspect of 1.76, which the floorplan check holds within 0.3 of two. The channel is limited to 12 um and is planned at 11.34 um, one row under the limit. The outline at RTL freeze also planned an 11.58 um north strip, for a die 222.48 um tall. At that height the top's global route did not converge, because the centre of the SRAM row had too few horizontal tracks (run r10). The die therefore grows north by 112 rows (30.24 um), which gives the north strip room for the pass-through bus and for the logic that the SRAM columns cannot hold (``north_extra`` in the top's flow settings, run r14). The SRAMs' M4 pins have their centres 0.012 um above a multiple of the 0.048 um M4 pitch, as the top's M4 tracks have, so the SRAM row starts on a whole multiple of 0.048 um and of the row, 2.16 um. With the outline's 3.24 um port strip the row started at 126.36 um, 24 nm off the tracks, and the detailed router found no path from the SRAM pins (r15, DR-24). The strip therefore grows by 1.08 um to 4.32 um (``strip_extra``), which puts the row at 127.44 um with the channel still 11.34 um. ``make outline`` still derives the partition from the bands of the RTL freeze (the 3.24 um strip and the 11.34 um north strip), so neither addition changes the partition's outline.

Placement
~~~~~~~~~

* The 4.32 um strip along the south edge holds the top's port buffers, because every top port needs a buffer and the ``mac_`` ports would otherwise meet partition pins directly.
* The partitions sit in a row, orientation R0, with their MAC pins on the south edge above the ``mac_`` ports. They abut and fill the core width. Any gap beside the row is a placement blockage, because rows shorter than 14 um get no taps.
* The channel carries the ``sa_req_`` and ``sa_rsp_`` wiring east and west, and the vertical drops to the partition pins. Under the SRAM row's span (each SRAM and its 1 um halo) every other row of the channel is cut, the first row along the partitions' edge kept, so that the placer fills it at most half as densely as the rows beside it while the clock tree's nodes and the buffers made there still find a site. With all its rows the channel held 10,081 cells (r20) and 95% of the detailed router's violations (r21); at half its rows under the SRAMs it held 4,795 cells and none of the violations (r26).
* The SRAM row holds four pairs, each two SRAMs facing a logic column of 22 um (20 um of rows and a 1 um halo on each side). From west to east they are the lookup pair, key bank 0 (key and context SRAM), key bank 1 and the replay pair. The pairs are 88.5 um wide, and 55.44 um for the replay pair, and together they are centred in the row from x = 62.4 to 383.4 um. The lookup column lies across the cut between ports 0 and 1, and the other columns lie over ports 1, 2 and 3. The SRAMs block M1 to M4.
* The north strip holds the merger, the clk_h domain, the fabric pins over the middle 240 um of the north edge, and the pass-through bus. The merger is fenced into a strip 280 um wide and 12.96 um tall along the north core edge, centred over the fabric pins (r26); unfenced, its lanes sat by their partitions' pins and its lane choice crossed the die (r22). The fence takes the merger's named cells and every unnamed cell whose loads, or whose drivers, are all fence members, and before each legalization every cell that a repair or the tree made inside a fence joins it. By name alone, the merger's unnamed combinational cells packed the rows along the fence's edge and held most of the detailed route's violations (r26); with its cones the fence holds 52% of its area in cells and the rows below it 3% (r30). Pass-through stage 1 is fenced into the west 12 um of the north strip and stage 2 into the east 12 um, so that the 520 wires between them run along the strip. Unfenced, placement pulls both stages to one end.
* The west edge above the partition row holds, from south to north, clk_core at the mouth of the channel that carries its trunk, the scan chain pins of ``u_port0``, ``u_port1`` and the top, the scan controls, the other clocks, the resets and the ring, all below the top of the SRAM row. The scan chain pins of ``u_port2`` and ``u_port3`` (``scan_in`` and ``scan_out`` 16 to 31) are on the east edge between the partition row and the SRAM row, since a partition's chains start and end at the centre of its north edge. From the west edge the chains of ``u_port3`` missed the scan ports' budget by 66 ps at SS on the routed layout of run r30. The ``pt_in`` pins spread over the west edge of the SRAM row and the north strip on M6, and the ``pt_out`` pins over the east edge.
* Placement at the top was routability-driven on the floorplan of r14, so that cells spread away from the crowded centre of the SRAM row. On the floorplan of DR-24 that placement ran to the placer's iteration limit without converging, so the top now places timing-driven only until the inflation is bounded, and its global route is the check.

Tracks at the cuts
~~~~~~~~~~~~~~~~~~

Horizontal routing at the top uses M2, M4 and M6. M8 carries only the supply mesh, and over the partitions the top has only M7, which is vertical. The track pitches of the ASAP7 technology LEF are 0.036 um (M2), 0.048 um (M4) and 0.064 um (M6). The top's M6 straps are a VDD and VSS pair of 0.288 um every 5.4 um, which takes 12 M6 tracks a pair, at most 3 pairs in the channel, 8 in the north strip and 16 in the SRAM row. In the channel M2 gives 6 signal tracks in each of 42 rows. The count depends on the band heights only.

.. list-table:: Tracks available at each cut
   :header-rows: 1

   * - Band
     - M2
     - M4
     - M6
   * - channel, 11.34 um
     - 252
     - 236
     - 177 - 36 = 141
   * - SRAM row, 84 um
     - blocked
     - blocked
     - 1,312 - 192 = 1,120
   * - north strip, 41.82 um
     - cells
     - 871
     - 653 - 96 = 557

Widths count every wire of a group: ``sa_req_`` 69 and ``sa_rsp_`` 11 a port, ``rpl_`` 76 a port, ``out_`` 139 a port (valid, data, bytes, last, status and ready), and the key bus 128 data, 3 beat and one valid for each port beyond the cut. The top's own buses are the 66 ring wires, the ring table request (``tbl_data`` and its 20 control wires, as many data bits as the units beyond the cut use), the lookup and replay answers to ``reg_ring`` (262 and 129), the key bank 1 word (256, shared by the key bus and ring reads), the window bottom request and answer (75), and the hit, scoreboard and answer strobes. C01, C12 and C23 are the cuts between ports 0 and 1, 1 and 2, and 2 and 3. Every unit keeps its side of each cut from the first floorplan except the lookup column, which now lies across C01, so the needs below are unchanged. C01 has the most room for the lookup buses that may now cross it.

.. list-table:: Tracks needed and assigned
   :header-rows: 1

   * - Bus
     - Band and layer
     - C01
     - C12
     - C23
   * - ``pt_`` pass-through
     - north M4
     - 520
     - 520
     - 520
   * - key bus
     - SRAM row M6
     - 132
     - 133
     - 132
   * - ``rpl_`` records
     - SRAM row M6
     - 76
     - 152
     - 228
   * - ``sa_req_``, ``sa_rsp_``
     - channel M4
     - 240
     - 160
     - 80
   * - ``out_`` words
     - north M4
     - 139
     - 278
     - 139
   * - top table, window and strobe buses
     - SRAM row M6
     - 446
     - 744
     - 359
   * - needed
     -
     - 1,553
     - 1,987
     - 1,458
   * - available
     -
     - 3,177
     - 3,177
     - 3,177
   * - used
     -
     - 49%
     - 63%
     - 46%

C12 is the limiting cut. Its SRAM row M6 carries the key bus, the ``rpl_`` records and the top's own buses, 1,029 of 1,120 tracks, and the north strip's M4 carries the pass-through bus and the ``out_`` words, 798 of 871. At C01 the ``sa_req_`` and ``sa_rsp_`` wiring needs 240 tracks against the channel's 236 on M4, and the other 4 go to the channel's M6. The count assumes every bus at its shortest. The placed top of r10 had 2,573 nets across C12, since logic that the SRAM columns cannot hold spreads east and west of them, so the top's global route congestion is the check of this table. With the pass-through bus over the SRAM row and the north strip at 11.58 um, that route overflowed at the centre of the SRAM row (r10). No further horizontal bus may be added at the top without a new count.

Budgets
-------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay (ps)
     - Left inside the block (ps)
   * - ``mac_`` inputs
     - clk_q
     - 1,600
     - 1,955
   * - ``fab_`` outputs
     - clk_h
     - 890
     - 888
   * - ``fab_credit``
     - clk_h
     - 800
     - 978
   * - ``pt_in``, ``pt_out``
     - clk_core
     - 445
     - 444
   * - ``ring_`` inputs and outputs
     - ring_clk
     - 4,500
     - 5,500
   * - ``scan_in``, ``scan_out``
     - the clock of the chain
     - 222
     - 666

The figures are taken from the mean clock arrival at the port registers, before setup uncertainty. A port on a divided clock is constrained against that clock. The scan ports keep three quarters of the period inside, because the partitions' chains start and end at their north edge, up to 200 um from their scan pins on the west or east edge.

Partition boundary
~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, so no path runs through a partition combinationally. On a clk_core boundary path the top keeps 60% of the period (533 ps) for the wire between its register and the partition pin, and the partition keeps 40% (356 ps) between the pin and its register. The MAC pins of a partition are captured on its internal clk_q. The top sees them from the clk_core edge that clk_q shares, with a multicycle of 4 (hold 3), which the divider phase justifies.

Clock tree
~~~~~~~~~~

clk_core enters on the west edge at the mouth of the channel. The four partition clock pins, which sit at the same place on each partition, hang on a trunk of their own: buffers at most 80 um apart along the channel to its centre over the pins, then a balanced split to each pair and each pin, so that every pin is the same wire and the same buffers away from the port. The top's own registers get the tree builder's tree, and the trunk and that tree are brought level against the partitions' internal insertion delay with delay buffers at the start of whichever is early. SRAM clock pins hang beside register leaves. Each divided clock has a delay stage at its root to match the clk_core registers it meets. At the top the clk_h divider sits beside the clk_h tree's root and takes clk_core over a chain of repeaters at most 60 um apart from the clk_core buffer, on the tree or the trunk, whose arrival brings clk_h closest to the clk_core registers' mean without passing it, and the delay stage makes up the rest. Both pass-through stages hang on one balanced branch.

At the top the clock nets are routed globally before the signal nets. Over the SRAM row only M6 runs east and west and over the partitions nothing does, and a router that takes all nets together pushes clock nets that cross an SRAM into the north strip (DR-23). The clock routes come first and are held while the signal nets are routed.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - insertion delay, clk_core
     - at most 595 ps
   * - insertion delay, clk_h and clk_q
     - at most 714 ps
   * - skew in each domain
     - at most 100 ps
   * - launch and capture arrivals at a clk_core to divided-clock crossing
     - within 60 ps
   * - port registers against their clock's mean arrival
     - within 25 ps (sign-off allows 5% of the period, 44 ps on clk_core)

Skew is measured on the flat layout of both levels as the spread of clock arrival over a domain's sinks, which are its register and SRAM clock pins. The counter registers that generate clk_h and each clk_q are that divided clock's source, since a generated clock's register is a through pin to the tree builder, so they are left out of clk_core's figure, and flat timing names them. Insertion delay is the latest arrival at a sink. Both are read at SS and FF in each mode.

Flat timing on r44's sign-off output gives these arrivals at the core-to-divided crossings in func (shift has no divided clock). The difference is the largest of capture minus launch over the register pairs of each group.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Launch arrival, SS (ps)
     - Capture arrival, SS (ps)
     - Difference, SS (ps)
     - Difference, FF (ps)
   * - clk_core to clk_h
     - 511.2 to 558.9
     - 546.9 to 564.3
     - 50.6
     - -43.3
   * - clk_h to clk_core
     - 548.8 to 550.7
     - 536.8 to 541.7
     - -13.9
     - 22.3
   * - clk_core to clk_q (each partition)
     - 556.2 to 566.4
     - 561.0 to 566.9
     - 5.5
     - -11.0
   * - clk_q to clk_core (each partition)
     - 555.9 to 573.9
     - 557.8 to 569.7
     - -9.1
     - 13.9


Power and IR drop
~~~~~~~~~~~~~~~~~

The partition grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6, and routes signals up to M6. The top routes up to M7, adds M7 straps over everything and an M8 and M9 mesh fed at bump points on a 40 um pitch.

Static IR drop is limited to 3% a rail across both levels, because their drops add. The partition takes 1.0% (6.3 mV at 0.63 V) and the top 2.0% (12.6 mV). SRAM power is taken as 5 mW a 256x256 macro and 3 mW a 256x128 macro, 36 mW for the eight.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Limits
   * - letaba_port
     - ``signoff/letaba_port.toml``
     - ``signoff/letaba_port.limits.toml``
   * - letaba_decap
     - ``signoff/letaba_decap.toml``
     - ``signoff/letaba_decap.limits.toml``

The modes are named ``func`` and ``shift``. The testbench is the top's, and the partition's configuration checks ``dut.u_port0`` in place. The workload runs ``workload`` and ``workload_esp`` print ``FIGURE block_cycles N`` (see Throughput) while frames of 64 to 1,522 bytes arrive faster than line rate, and the limit is 14.0 in each. Sign-off's figure ``bench_block_cycles`` is that of the run named ``workload``, and ``bench_max_block_cycles`` the largest over the runs.
