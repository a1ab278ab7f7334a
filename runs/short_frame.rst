============
Short frames
============

The Integration manual listed among its known limits that a frame ending exactly two bytes short of its announced length was not detected, because the ingress FIFO word carries no half-word flag. A change to drop such frames was to start from a failing test. These runs wrote that test and found that release 1.0 already drops such frames, so the limit was wrong and the design was not changed.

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
