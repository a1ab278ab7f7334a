====================
gilmer-fhb interface
====================

This document gives what is seen at the pins and in the registers of gilmer-fhb, enough to verify the chip from. The function behind it is in the specification.

Pins
====

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - meaning
   * - ``eth_rx_clk``
     - in
     -
     - 62.5 MHz, forwarded with the Ethernet data
   * - ``eth_rx_data[15:0]``
     - in
     - ``eth_rx_clk``
     - two bytes a beat, first byte in 15:8
   * - ``eth_rx_valid``
     - in
     - ``eth_rx_clk``
     - beat valid
   * - ``eth_rx_last``
     - in
     - ``eth_rx_clk``
     - last beat of a frame
   * - ``eth_rx_error``
     - in
     - ``eth_rx_clk``
     - the frame is errored
   * - ``ret_data[7:0]``
     - out
     - ``eth_rx_clk``
     - return stream byte
   * - ``ret_valid``
     - out
     - ``eth_rx_clk``
     - byte valid
   * - ``ret_last``
     - out
     - ``eth_rx_clk``
     - last byte of a response frame
   * - ``cpri_clk``
     - in
     -
     - 61.44 MHz, forwarded by the serializer
   * - ``cpri_tx_data[15:0]``
     - out
     - ``cpri_clk``
     - one CPRI word a cycle, first byte in 7:0
   * - ``cpri_tx_k[1:0]``
     - out
     - ``cpri_clk``
     - K flag for byte 0 (bit 0) and byte 1 (bit 1)
   * - ``core_clk``
     - in
     -
     - 122.88 MHz radio reference
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``frame_sync``
     - in
     - asynchronous
     - rising edge marks a 10 ms radio frame
   * - ``status[1:0]``
     - out
     - ``core_clk``
     - functional: alarm (1), frame lock (0); ``mbist``: fail (1), done (0)
   * - ``test_mode``
     - in
     - static
     - test modes
   * - ``scan_en``
     - in
     - static in a mode
     - scan shift
   * - ``scan_in[3:0]``
     - in
     - shift clock
     - chain inputs
   * - ``scan_out[3:0]``
     - out
     - shift clock
     - chain outputs, 0 in functional mode
   * - ``bist_start``
     - in
     - asynchronous
     - rising edge starts memory BIST when ``test_mode`` is 1

Registers
=========

Registers are reached by RMA at byte addresses. Each is 32 bits. Reserved bits read 0 and ignore writes. An access to an address not listed fails.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x46480001
     - chip and revision
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - 0 ``core_reset`` (self-clearing), 1 ``cpri_reset`` (self-clearing), 2 ``eth_reset`` (self-clearing), 4 ``map_valid``, 5 ``cw_valid``
   * - 0x0008
     - STATUS
     - RO
     - 0
     - 0 frame lock, 1 CPRI FIFO running, 2 a domain reset is in progress
   * - 0x000C
     - ALARM
     - W1C
     - 0
     - 0 CPRI slip, 1 map overrun, 2 sync moved, 3 ingress overflow, 4 descriptor error
   * - 0x0010
     - ALARM_ENABLE
     - RW
     - 0x1F
     - alarms that drive ``status[1]``
   * - 0x0014
     - ROE_SUBTYPE
     - RW
     - 0
     - 7:0 accepted IEEE 1914.3 subType
   * - 0x0018
     - TIME
     - RO
     - 0
     - 7:0 BF, 15:8 HFN, 27:16 BFN of the basic frame whose playout match is the most recent when the read takes its value
   * - 0x0020
     - RX_FRAMES
     - RO, write clears
     - 0
     - 15:0 frames seen by the parser
   * - 0x0024
     - RX_DROPPED
     - RO, write clears
     - 0
     - 15:0 frames dropped for format, key or length
   * - 0x0028
     - RX_ERRORED
     - RO, write clears
     - 0
     - 15:0 frames with the error flag
   * - 0x002C
     - LATE
     - RO, write clears
     - 0
     - 15:0 packets late at the header or at the commit, counted at the frame's end
   * - 0x0030
     - DUPLICATE
     - RO, write clears
     - 0
     - 15:0 duplicate packets, counted at the frame's end
   * - 0x0034
     - RMA_DROPPED
     - RO, write clears
     - 0
     - 15:0 requests dropped for lack of return FIFO space, while the previous answer is built, or while the Ethernet reset is pending, counted at the frame's end
   * - 0x0038
     - CPRI_SLIPS
     - RO, write clears
     - 0
     - 15:0 FIFO slips
   * - 0x003C
     - COMMITTED
     - RO, write clears
     - 0
     - 15:0 packets committed
   * - 0x0040
     - DESC_ERRORS
     - RO, write clears
     - 0
     - 15:0 committed packets whose descriptor failed the check at the read-ahead
   * - 0x0100 + 0x20·f
     - FLOW_KEY
     - RW
     - 0
     - 31 enable, 16 kind (0 eCPRI, 1 IEEE 1914.3), 15:0 key, for IEEE 1914.3 the flowID in bits 7:0 with 15:8 at 0
   * - 0x0104 + 0x20·f
     - FLOW_RING
     - RW
     - 0
     - 11:0 base word, 22:16 extents K (2 to 32, a write with another K fails)
   * - 0x0108 + 0x20·f
     - FLOW_LENGTH
     - RW
     - 0
     - 8:0 payload words L
   * - 0x010C + 0x20·f
     - FLOW_START
     - RW
     - 0
     - 7:0 first sequence number, 15:8 start BF, 23:16 start HFN
   * - 0x0110 + 0x20·f
     - FLOW_STATE
     - RO
     - 0
     - 31 playing, 15:8 read-ahead sequence, 7:0 base sequence
   * - 0x0114 + 0x20·f
     - FLOW_MARGIN
     - RO, a read sets it back to its reset value
     - 0x007FFFFF
     - 31 a margin was measured, 22:0 least arrival margin in core cycles since the last read
   * - 0x1000 + 4·X
     - CW[X]
     - RW
     - undefined
     - 15:0 control word Z.X, X = 0 to 255
   * - 0x2000 + 8·X
     - MAP[X]
     - RW, a write covers exactly one whole entry, a read any words
     - undefined
     - width of flow f in bits 8f+7:8f of the 64-bit entry; the word at +0 holds flows 0 to 3

Counters saturate at 0xFFFF. FLOW_MARGIN reads 0x007FFFFF at 64 slots, where no arrival time is kept. Every frame that reaches the parser counts in RX_FRAMES. Beyond that, a frame with the error flag counts in RX_ERRORED alone. A frame dropped at its header for its EtherType, message type, revision, key or payload length counts in RX_DROPPED and is not judged for its sequence number. A frame with a short body counts in RX_DROPPED too, unless its header was late or a duplicate, in which case it counts in LATE or DUPLICATE alone. An RMA message that is not a read or write request (read/write field above 1, or request/response field not 0) counts in RX_DROPPED. A frame cut by an Ethernet or core reset counts in no counter. FLOW_RING, FLOW_LENGTH and FLOW_START can be written only while the flow is disabled; a write while it is enabled fails. Clearing a flow's enable bit stops its playout at the next basic frame, clears its bitmap and sets its base to its first sequence number.

Derivative gilmer_fhb_deep
==========================

``gilmer_fhb_deep`` has the pins and the register map above with the changes below (specification, Derivative gilmer_fhb_deep).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x46480101
     - 31:16 chip, 15:8 part (0 ``gilmer_fhb``, 1 ``gilmer_fhb_deep``), 7:0 revision
   * - 0x001C
     - CAPABILITY
     - RO
     - 0x20000040
     - 31:16 pool size in words (8,192), 7:0 reorder slots per flow (64)
   * - 0x0104 + 0x20·f
     - FLOW_RING
     - RW
     - 0
     - 12:0 base word, 22:16 extents K (2 to 64)

A FLOW_RING write fails if K is outside the range in the table, if bits 15:13 of the written value are not all 0, or if base + K·L exceeds 8,192, where L is the flow's FLOW_LENGTH. A FLOW_LENGTH write fails if the flow's base + K·L would exceed 8,192 with the new L. FLOW_MARGIN measures the arrival margin at 64 slots, so the note above on 0x007FFFFF does not apply.

On ``gilmer_fhb`` the address 0x001C is unmapped, so a read of CAPABILITY fails, and FLOW_RING has a 12-bit base and no pool check. A host that drives both parts reads ID and CAPABILITY before it writes any FLOW_RING (integration manual, Derivative gilmer_fhb_deep).

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - RMA and the framer on one single-port SRAM in one cycle
     - The framer is served. The RMA access takes the next free cycle, so a framer read of an entry that RMA writes in the same cycle returns the old entry.
   * - a commit and the read-ahead of one descriptor in one cycle
     - The commit is in time. The read is suppressed and the scheduler takes the written descriptor.
   * - a commit after the read-ahead of its descriptor
     - Late. The packet plays as zeros and is counted.
   * - a commit during the basic frame of its read-ahead, before the read
     - The order is free within that basic frame: the packet plays, or plays as zeros and is counted as late.
   * - an ingress write and a playout read of one bank word
     - Cannot meet. A packet is written only into the extent of a sequence number that is ahead of the base, and only committed extents at or after the base are read.
   * - a flow-table write and a header lookup in one cycle
     - The lookup uses the table as it was before the write.
   * - a FLOW_MARGIN read and a margin measurement of that flow in one cycle
     - The read returns the value without the new measurement, and the register then holds only the new one.
   * - a counter read and an increment in one cycle
     - The read returns the count without the increment. A write that clears the counter in the cycle of an increment leaves it at 0.
   * - a FLOW_STATE read while the scheduler plans that flow
     - The order is free for each field. The read-ahead sequence and the base may each read as before or after that planning.
   * - a release and a header check of one flow in one cycle
     - The header check sees the released slot and the new base.
   * - a domain reset and traffic on the other two domains
     - As the specification's table of resets says. A frame cut by an Ethernet or core reset is never committed.
