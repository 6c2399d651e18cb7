r57: the realigner's ESP end queue, and both levels laid out again
===================================================================

Four ESP ports fell short of 14 cycles a block
----------------------------------------------

With ESP frames on all four ports and a short frame after a longer one, every port's AES engine
missed one accept a pass. The realigner keeps one end record per ESP frame from the frame's last
word until that word leaves the holdback, and its end queue held two. While the merger served the
other ports' frame ends, the tail of the 450-byte frame and the whole 138-byte frame waited in the
holdback with both records held, and the full queue stopped every input word, not only a last
word. The sequencer's three block slots then filled and the AES engine waited.

f180b15 gives the queue four records. The bench case ``workload_esp`` (tests/cases, written by
model/gen_cases.py) sends 138, 1,410, 1,518, 1,102, 958 and 450-byte ESP frames four times on
every port, ports 0 and 2 with 32-bit sequence numbers and ports 1 and 3 with ESN, and the bench
now fails a run whose ``block_cycles`` is above 14.0. ``signoff run signoff/letaba_decap.toml
--only bench`` on a copy of the tree with the old queue and on the tree itself:

.. code-block:: text

   before: port 0: 13 frames, 662 blocks in 9272 clk_core cycles, 14.006 cycles per block
           BENCH FAIL at 21811 ns: block_cycles 14.006 is above the limit 14.0
   after:  port 0: 13 frames, 662 blocks in 9268 clk_core cycles, 14.000 cycles per block

All four ports read the same figures. The ``workload`` run gives 14.000 before and after.

A probe outside the tree (a scratch copy, its cases not kept) ran twelve more sequences through
the bench on f180b15, each on all four ports and repeated four times: the two other sequences
of the fault's report (1,054, 134, 190, 962, 782 and 134 bytes, and 186, 1,490, 130, 1,354, 246
and 1,026 bytes), eight random sequences of 130 to 1,518-byte ESP frames, half of them under
250 bytes, one of 130-byte frames between 1,518-byte ones, and one MACsec sequence of 61 to
1,518 bytes. All twelve gave 14.000. With four records the queue can still stop the input while
the holdback has room, when four ESP frames of four words or more end inside it; no sequence of
the probe reached that.

``make unit`` passes. The realigner mutant that drops ``~esp_end_stage`` from ``in_ready`` is
still killed by tests/unit/realigner_stream_tb.v, now at ``FAIL frame 4 byte 0``. ``signoff run
--only mutants`` on the top passed (958 s) with the survivor at realigner.v:157 as before.
