============
Short frames
============

The Integration manual listed among its known limits that a frame ending exactly two bytes short of its announced length was not detected, because the ingress FIFO word carries no half-word flag. A change to drop such frames was to start from a failing test. These runs wrote that test and found that release 1.0 already drops such frames, so the limit was wrong and the design was not changed. Two later bench runs send such frames at a full ingress FIFO and around an Ethernet reset, and release 1.0 passes them too (Full FIFO and Ethernet reset below).

The test is the bench run ``short`` (Verification, section Short frames), a patch on a copy of the bench, run by ``make short-frame`` in the simulator on 4 threads. Runs of 2026-12-21, on the RTL of release 1.0, which is unchanged on main since 77512d6.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - result
     - time
   * - ``make short-frame`` at 4d966b0
     - RTL of release 1.0
     - ``BENCH PASS``
     - 5 s
   * - ``make short-frame SHORT_DESIGN_FILES=.../final.v`` at 4d966b0
     - the routed netlist of the release run of release 1.0 (clone of 77512d6)
     - ``BENCH PASS``
     - 13 s
   * - ``make case-short_frame`` at 4d966b0
     - RTL with ``tests/short_frame/keep_short.patch`` (the parser keeps a frame that ends before its FLOW_LENGTH words)
     - ``BENCH FAIL: 40 errors in test short``, the first ``basic frame 1990 (HFN 7, BF 198): 11 IQ bits differ``
     - 5 s
   * - ``make case-short_frame_rma`` at 4d966b0
     - RTL with ``tests/short_frame/keep_short_rma.patch`` (the RMA unit carries out a write whose frame ends before its data)
     - ``ERROR at cycle 71319: an RMA write one beat short changed the control words``, and ``RX_DROPPED is 6, expected 7``
     - 5 s

The passing runs end alike:

.. code-block:: text

   [75015] counters: frames 323 dropped 7 errored 0 late 0 duplicate 0 rma_dropped 0 slips 0 committed 18
   [75190] checked 2285 basic frames, 539 IQ fields against the model, 1743 zero IQ fields, 2283 control words and 305 responses
   BENCH PASS

Seven frames are dropped and counted in RX_DROPPED: five IQ frames one beat short, the frame of one beat and the RMA write one beat short. 18 of the 20 packets commit, and the two whose only copy was short play zeros.

Why release 1.0 drops them
==========================

The IQ payload starts at byte h + 8, half way through a 32-bit FIFO word, and the parser realigns the stream by 16 bits: a realigned word joins the low half of one FIFO word with the high half of the next (specification, Frame formats). An IQ frame is h + 8 + 4 x FLOW_LENGTH bytes, with h 14 or 18, so it has an odd number of beats and ends with a half word, whose high half completes the last payload word. A frame one beat short has an even number of beats and ends with a whole FIFO word. Its last beat sits in the low half of that word, which no later word completes, so the parser writes FLOW_LENGTH − 1 words and drops the frame at its last word as short. An RMA write's frame, h + 16 bytes of headers and 4 to 32 bytes of data, also ends on a realigned word boundary, so a write one beat short gives the RMA unit one data word fewer than its length, and it drops the request. A half-word flag would tell a frame one beat long from a good one, but such a frame is taken as a good one with padding, as the specification says of bytes after the announced payload.

A frame one byte short is the case the chip cannot see: the MAC device pads a frame of an odd byte count with one byte, so the frame arrives with as many beats as a good one and the pad byte in place of its last byte. The Integration manual now lists that as the known limit, from this reasoning; it was not run.

Full FIFO and Ethernet reset
============================

The runs ``short_overflow`` and ``short_reset`` were added to the same patch, and ``make short-frame`` now runs ``short``, ``short_overflow`` and ``short_reset`` one after another. Runs of 2026-12-21 at db639e2, in the simulator on 2 threads (``SIM_THREADS=2``), on the current RTL, which is release 1.0's with an unused ``scan_en`` port in each unit (fbb980f), and on the routed netlist of the release run.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - result
     - time
   * - ``make short-frame SHORT_BUILD=build/short_frame SIM_THREADS=2``
     - current RTL
     - ``BENCH PASS`` in all three runs
     - 21 s
   * - ``make short-frame SHORT_BUILD=build/short_frame_netlist SHORT_DESIGN_FILES=.../final.v SIM_THREADS=2``
     - the routed netlist of the release run of release 1.0 (``flow/final.v`` of that build)
     - ``BENCH PASS`` in all three runs
     - 55 s
   * - ``make case-short_frame CASE_SIM_THREADS=2``
     - RTL with ``keep_short.patch``
     - all three fail: ``short`` as before, ``short_overflow`` with 40 errors from basic frame 1938 (packet 2 of flow 0, the frame that filled the FIFO, plays), ``short_reset`` with 34 errors from basic frame 1998 (packet 3 of flow 1, the short frame after the release, plays)
     - 17 s
   * - ``make case-short_frame_rma CASE_SIM_THREADS=2``
     - RTL with ``keep_short_rma.patch``
     - ``short`` fails with ``ERROR at cycle 71319: an RMA write one beat short changed the control words``, and the two new runs pass, since they send no RMA write
     - 18 s
   * - ``make short-frame SHORT_RTL_DIR=build/short_frame_cases/early_overflow/rtl SHORT_BUILD=build/short_frame_cases/early_overflow/sim SIM_THREADS=2``
     - RTL with ``tests/short_frame/early_overflow.patch`` (the Ethernet edge takes the FIFO as full while one word is free)
     - ``short_overflow`` fails with ``ALARM is 00000008 after a short frame that fills the ingress FIFO, expected 00000000`` and ``RX_FRAMES is 327, expected 328``
     - 16 s
   * - the same with ``reset_keeps_tail``
     - RTL with ``tests/short_frame/reset_keeps_tail.patch`` (the Ethernet edge leaves its reset without discarding)
     - ``short_reset`` fails with ``RX_FRAMES is 324, expected 322`` and ``RX_DROPPED is 3, expected 1``
     - 17 s

The bad inputs were made by copying ``rtl/`` to the case folder and applying the patch with ``patch -p1``, as ``make check-cases`` does for its short-frame cases. The two new patches are not in ``make check-cases`` yet.

The passing runs end alike on both designs:

.. code-block:: text

   short_overflow
   [75191] counters: frames 328 dropped 2 errored 3 late 0 duplicate 0 rma_dropped 0 slips 0 committed 19
   [75366] checked 2290 basic frames, 544 IQ fields against the model, 1743 zero IQ fields, 2288 control words and 311 responses
   short_reset
   [75190] counters: frames 322 dropped 1 errored 0 late 0 duplicate 0 rma_dropped 0 slips 0 committed 20
   [75365] checked 2290 basic frames, 544 IQ fields against the model, 1743 zero IQ fields, 2288 control words and 308 responses

Full FIFO
---------

At 62.5 MHz the ingress FIFO never fills, because the parser reads a word in every core cycle and the Ethernet edge writes one every two ``eth_rx_clk`` cycles. The run therefore sends each case as a burst with ``eth_rx_clk`` at 0.25 ns. A written word passes two ``core_clk`` synchronizer stages before it can be read, so the write side sees no read for at least 16 ns, and the first 32 beats of a burst (16 words) are all written into an empty FIFO. Flow 0 has FLOW_LENGTH 11, so its short frame is 42 beats, exactly 16 words. Flow 1 has FLOW_LENGTH 16 and a VLAN tag, so its short frame is 44 beats.

* The short copy of packet 2 of flow 0 fills the FIFO with no overflow. ALARM reads 0 after it, and the frame is dropped as short.
* The short copy of packet 4 fills it again and a short copy of packet 5 follows with no gap. The first word of packet 5 overflows, the Ethernet edge discards the frame up to its last beat and, once there is room, writes a word with the last and error flags. The parser sees that word as a frame of its own (RX_FRAMES and RX_ERRORED). ALARM reads 0x08.
* The short copies of packets 3 and 6 of flow 1 lose their words from the 17th on. The parser sees their headers and 16 words that end with the error flag, and counts them in RX_ERRORED. ALARM reads 0x08 after each.

Each good copy sent after these plays. Packet 6 of flow 1 had no other copy and plays zeros, so 19 of 20 packets commit, 2 frames are dropped as short and 3 are errored.

The first version of the run sent the ALARM read right after a burst, while the FIFO was still full, and the read overflowed in turn and got no answer. The run now waits 64 core cycles after each burst.

Ethernet reset
--------------

The Ethernet reset is written to CONTROL while a short frame is held at a beat after its header. A scratch copy of the bench that printed ``eth_rst_n`` showed the reset asserting 2 core cycles after the answer to the write and releasing 66 cycles later.

* Packet 3 of flow 0 is held at beat 20 and its rest is sent 300 cycles after the answer. The Ethernet edge discards the rest, and the short copy of packet 3 of flow 1 right behind it is parsed and dropped as short.
* Packet 6 of flow 1 is held at beat 40 and its last 4 beats are sent 24 cycles after the answer, inside the reset. The short copy of packet 6 of flow 0, sent 200 cycles after the answer, is the first frame after the release and is discarded whole.

The parser abandons the open frame at the reset, so neither cut frame counts anywhere. The good copy of each packet, sent after its cut copy, is accepted and plays, so 20 of 20 packets commit and 1 frame is dropped. The counters also check the timing of the run: had the rest of packet 6 of flow 1 come after the release, the short frame behind it would have been parsed and RX_DROPPED would read 2.

Release 1.1
-----------

The three runs pass on release 1.1's frozen RTL (commit 4c36e2e, ``make short-frame SIM_THREADS=2`` at c11e26f, 14 s) and on the routed netlist of its flow run (``SHORT_DESIGN_FILES=build/flow/final.v``, 43 s) with the counter lines above unchanged: frames 323, 328 and 322, dropped 7, 2 and 1, errored 0, 3 and 0, committed 18, 19 and 20.

Phases of the bench
-------------------

The four short-frame scenarios are now phases of runs of the bench itself, ``short_core_reset`` (a short frame cut by a core reset) among them, and ``make short-frame`` runs them from ``tb/`` with no patch. Runs of 2026-12-21 in the simulator on 3 threads, with the bench of b4c36ac and the make files of ca3ef99, and at 552113c in a Verilator build made by the mutant check's command of the last release run with this bench (one thread per run, four runs at a time).

.. list-table::
   :header-rows: 1

   * - run
     - design
     - result
     - time
   * - ``make short-frame SIM_THREADS=3``
     - RTL
     - ``BENCH PASS`` in all four runs
     - 30 s
   * - ``make short-frame SIM_THREADS=3 SHORT_BUILD=build/short_frame_netlist SHORT_DESIGN_FILES=.../final.v``
     - the routed netlist of the release run of release 1.1 (``flow/final.v`` of that build)
     - ``BENCH PASS`` in all four runs
     - 116 s
   * - ``make case-short_frame``, ``case-short_frame_rma``, ``case-short_overflow``, ``case-short_reset``, ``case-mutant_overflow`` (``CASE_SIM_THREADS=3``)
     - the five bad RTL copies
     - each fails with its expected line; ``reset_keeps_tail`` also fails ``short_core_reset`` with ``RX_DROPPED is 1, expected 0``
     - 30 to 42 s each
   * - the twelve runs of ``design.json``, plain and with ``+verilator+rand+reset+1``
     - RTL, no mutant
     - ``BENCH PASS`` in all 24
     - 170 s for the plain twelve
   * - the same 24 with ``+signoff_mutant=12``
     - RTL with mutant 12 (overflow flag never toggled)
     - ``mbist`` fails in both, ``ERROR at cycle 121041: ALARM is 00000000 after a short frame cut by overflow, expected 00000008``; the other 22 pass
     - 

The new phase ends as follows on both designs:

.. code-block:: text

   short_core_reset
   [71917] counters: frames 316 dropped 0 errored 0 late 0 duplicate 0 rma_dropped 0 slips 0 committed 10
   [93758] counters: frames 15 dropped 0 errored 0 late 0 duplicate 0 rma_dropped 0 slips 0 committed 8

The first line is read after the second core reset, with the counters unchanged for both cut frames. The second is read after the restart, with the counters cleared before it.

Putting ``short_reset`` behind ``registers`` first failed on the control words of Z.32 to Z.39 and Z.48 to Z.55, which ``registers`` writes last. The chip and the register model read the new words. The playout model kept a withdrawn write at its NEVER time, which ended its search, so every later write to that index was hidden. The model now skips withdrawn writes.

The run times of the mutant build, in seconds of wall time:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - time
   * - ``workload``
     - 107,464
     - 7.7
   * - ``jumbo``
     - 85,687
     - 5.6
   * - ``loss`` (with ``short``)
     - 156,559
     - 10.1
   * - ``map``
     - 126,198
     - 8.7
   * - ``rma_flood``
     - 95,040
     - 6.1
   * - ``wrap``
     - 204,887
     - 13.8
   * - ``resets``
     - 170,573
     - 11.8
   * - ``mbist`` (with ``short_overflow``)
     - 136,392
     - 8.2
   * - ``sync``
     - 1,339,271
     - 71.2
   * - ``registers`` (with ``short_reset``)
     - 115,719
     - 9.4
   * - ``race`` (with ``short_core_reset``)
     - 176,212
     - 12.2
   * - ``descriptors``
     - 83,218
     - 5.4

Open
----

* ``eth_rx_clk`` at 0.25 ns is 64 times the interface's rate. The bursts check the overflow logic of the Ethernet edge, not a rate that the chip meets.
* The overflow reaches the core as a toggle, so two overflows within one core cycle cancel. The bad input ``early_overflow`` shows it: its second burst overflowed twice within one core cycle (the frame that filled the FIFO at its last word, then the frame behind it), and ALARM read 0. At the interface's rate two overflows are at least one ``eth_rx_clk`` cycle (about two core cycles) apart, and each is seen.
* Not run: a short frame that ends inside a core reset, and a frame one byte short. The sign-off's mutant check was not run again with the new bench.
