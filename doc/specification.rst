==========================
gilmer-fhb specification
==========================

gilmer-fhb bridges 1 Gb/s Ethernet fronthaul onto one CPRI option 2 link. Ethernet frames arrive from the board's MAC device on a 16-bit source-synchronous stream. They carry eCPRI IQ data (message type 0) or IEEE 1914.3 structure-aware packets for up to eight antenna-carrier flows, and eCPRI remote memory access (RMA, message type 4) requests that configure the chip. The chip reorders each flow's packets by sequence number, holds them until their presentation time, and rebuilds them into CPRI basic frames of one 16-bit control word and 240 IQ bits. RMA responses leave on an 8-bit return stream. A lost or late packet plays as zero samples in its own time, so later packets keep their times.

The chip is one level, ``gilmer_fhb``: the pad ring and one core instance ``u_core`` of ``fhb_core``. The floorplan and its derivation are in the floorplan document. Ports, registers and the outcome of every conflict are in the interface document.

The RTL was frozen at ``REORDER_SLOTS`` = 16 with the cell region fixed over the whole core. A later RTL change needs a reason from a report, a review or a failing test, and is recorded here with it. Three changes were made after the freeze. The first two come from the design review at freeze (third review table in the design review document). ``REORDER_SLOTS`` is 32, the planned value, because the cell counts at 16 and 32 slots differ by less than synthesis settings alone move a count, and 16 slots left half of both descriptor SRAMs empty. The scheduler now checks every descriptor that it reads and the arrival time feeds a per-flow margin register, because most descriptor bits were written and never read. The third follows from the first two: with them the placed cells filled 53.3% of the cell region's free rows, against the 53% fixed at the freeze, so the words of the three clock-crossing FIFOs now load on a clock gated by their own write enable (one gate with a test enable per word, opened by ``scan_en``) instead of through a hold multiplexer on every bit, since the kit has no flip-flop with an enable. The FIFOs' behaviour at their ports is unchanged.

Release 1.1 keeps the function, the interfaces, the pinout, the die and the macros of release 1.0 and draws less power. Every register bank that loads seldom is clocked through a gate of its own and has lost its hold multiplexers (Clock gating document). The RTL was frozen again for it at commit 4c36e2e, with 277 gates in 117 banks over 6,983 of the 8,127 flip-flops. Synthesis with every unit kept then gave 31,452 standard cells on 621,646 um2, and detailed placement 35,827 cells on 772,905 um2 (Sizing). Release 1.1 kept the whole core as its cell region.

Release 1.2 keeps the RTL of release 1.1 and fixes the cell region for 53% utilization against the south row. Utilization counts the routed standard cells, fill and decap aside, over the region's free rows. The region is 255 rows high (963.90 um from the core's south edge, setting 964), set by the 862,096 um2 of routed cells of a flow run on a region of 257 rows, and the six rows above it take decap (floorplan document, Cell region height).

One change was made after this freeze, from the sign-off's mutant check. Assertions in the parser and in the two-port SRAM wrappers now hold the bank write strobe and the macro enables to their requests. The gated address and data registers keep the last access, so a spurious strobe repeats it unseen at the pins, and two such mutants had survived every bench run. The synthesized netlist is identical to that of the freeze.

Clocks and domains
==================

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - source
     - logic
   * - ``core_clk``
     - 122.88 MHz
     - 8.138 ns
     - board radio reference
     - parser, tracker, reorder store, rebuilder, framer, RMA, BIST
   * - ``eth_rx_clk``
     - 62.5 MHz
     - 16.000 ns
     - forwarded by the MAC device
     - Ethernet edge, ingress FIFO write side, return FIFO read side, return stream
   * - ``cpri_clk``
     - 61.44 MHz
     - 16.276 ns
     - forwarded by the serializer
     - CPRI FIFO read side and output registers

The three clocks are asynchronous to each other. ``cpri_clk`` and ``core_clk`` come from one reference on the board, so their phase is constant but unknown. Every crossing is a FIFO with Gray-coded pointers and two-stage synchronizers, or a level signal through a two-stage synchronizer. No clock is divided or generated inside the chip.

Resets
------

``rst_n`` asserts every reset asynchronously. Each domain releases it through its own reset synchronizer, two edges of that domain's clock after ``rst_n`` rises. The synchronizers are bypassed only while ``test_mode`` and ``scan_en`` are both 1 (scan shift). Their flip-flops are not on a scan chain, so a shifted pattern can never assert a reset in capture. The register-driven domain resets below are masked while ``test_mode`` is 1.

Three self-clearing bits of the CONTROL register reset one domain each. Writing 1 starts the sequence, and the bit reads 1 until the domain has been released.

.. list-table::
   :header-rows: 1

   * - bit
     - held in reset
     - length
     - effect on the other domains
   * - ``core_reset``
     - parser, tracker, reorder scheduler, rebuilder, framer timing, both sides of the ingress FIFO, the write side of the CPRI FIFO
     - 16 ``core_clk`` cycles
     - The Ethernet edge discards input until the next last beat. The CPRI output is idle until the FIFO is centred again. RMA and the return stream keep working, and the registers, the counters and FLOW_MARGIN keep their values. Frame lock is cleared.
   * - ``cpri_reset``
     - CPRI edge and both sides of the CPRI FIFO
     - 16 ``core_clk`` cycles
     - The framer keeps its timing and the flows keep playing. Basic frames are dropped while the FIFO is in reset. The output restarts at the next basic frame once the FIFO is centred.
   * - ``eth_reset``
     - Ethernet edge, both sides of the ingress FIFO, both sides of the return FIFO, return stream
     - 64 ``core_clk`` cycles, after the return FIFO has drained
     - The parser and tracker abandon an open packet, which stays uncommitted. Playout and the CPRI output go on.

The Ethernet reset is a request. The RMA write that sets ``eth_reset`` is answered first, and the core waits until the return FIFO is empty and the return stream idle before it asserts the reset. The core clears the bit when it sees the release come back through a synchronizer. After any reset of its domain, power-up included, the Ethernet edge discards beats up to and including the next beat with ``eth_rx_last``, because a frame cut by the reset has no start marker. The first frame after a reset is therefore always lost, and a MAC device must send one frame (any frame) before the first frame that matters.

The write side of the CPRI FIFO is released only after the core has seen the CPRI side's release come back through a synchronizer. A ``cpri_clk`` that is stopped at power-up or during ``cpri_reset`` therefore keeps both sides in reset, the ``cpri_reset`` bit reads 1 until the clock runs again, and the output then starts centred at a basic frame without a slip.

No interface accepts a transfer while the logic behind it is in reset. The ingress FIFO writes nothing while either side is in reset. The return stream keeps ``ret_valid`` at 0. The CPRI output sends zero data with K flags at 0.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - pins
     - clocks
     - status pins
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - as above
     - ``status[0]`` frame lock, ``status[1]`` alarm
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - all three at 25 MHz from one tester source
     - scan
   * - ``mbist``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - ``core_clk`` at speed
     - ``status[0]`` BIST done, ``status[1]`` BIST fail

``bist_start`` is ignored unless ``test_mode`` is 1. Four scan chains run from ``scan_in[n]`` to ``scan_out[n]``. They are stitched after placement, and ``scan_out`` is driven low in functional mode.

Pinout
------

The chip has 85 pads on a pad-limited die of 4,100 x 1,700 um. The south order is kept from the earlier bridge, so the Ethernet bits ascend and the CPRI bits descend from west to east. ``VDD`` and ``VSS`` are the 1.2 V core supply and ``IOVDD`` and ``IOVSS`` the 3.3 V pad supply. Pads are listed west to east on the south and north sides and south to north on the east and west sides.

.. list-table::
   :header-rows: 1

   * - side
     - pads in order
     - count
   * - south
     - ``eth_rx_data[0:15]``, ``eth_rx_valid``, ``eth_rx_last``, ``eth_rx_error``, ``eth_rx_clk``, ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``, ``cpri_clk``, ``cpri_tx_k[1:0]``, ``cpri_tx_data[15:0]``
     - 43
   * - north
     - ``ret_data[0:7]``, ``ret_valid``, ``ret_last``, ``VDD``, ``VSS``, ``test_mode``, ``scan_en``, ``scan_in[0:3]``, ``bist_start``, ``core_clk``, ``IOVDD``, ``IOVSS``, ``rst_n``, ``frame_sync``, ``status[0:1]``, ``VDD``, ``VSS``, ``scan_out[0:3]``, ``VDD``, ``VSS``
     - 34
   * - east
     - ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
     - 4
   * - west
     - ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
     - 4

Every output has a 16 mA pad for the board's 5 pF load. Bond-pad centres, pad cells and the pad supply pair next to each signal are in the generated pinout table of the hand-off.

Ethernet input
==============

A beat is a cycle of ``eth_rx_clk`` with ``eth_rx_valid`` at 1. The first byte of a beat on the wire is ``eth_rx_data[15:8]``. ``eth_rx_last`` marks the last beat of a frame, and the next valid beat starts a new frame. ``eth_rx_valid`` may fall inside a frame. ``eth_rx_error`` on any beat marks the frame as errored. The MAC device has removed preamble and FCS, and a frame of an odd byte count ends with one pad byte.

The Ethernet edge registers the pins under their pads, pairs beats into 32-bit words (first beat in bits 31:16) and writes them with a last flag and the frame's error flag into the ingress FIFO (16 words). A frame of an odd beat count ends with a half word whose low 16 bits are zero. If the FIFO is full, the rest of the frame is discarded and its last word is written with the error flag as soon as there is room. The overflow sets the ingress overflow alarm. A CONTROL reset of the Ethernet or core domain, which also discards input, is no overflow and does not set the alarm.

Frame formats
-------------

Byte offsets count from the first byte of the Ethernet destination address. Multi-byte fields are big-endian. An optional VLAN tag (TPID 0x8100) moves every later field by four bytes. Let h be 14 without a tag and 18 with one.

.. list-table::
   :header-rows: 1

   * - EtherType
     - bytes
     - field
   * - 0xAEFE (eCPRI)
     - h
     - revision in bits 7:4 (must be 1), C bit in bit 0 (must be 0)
   * -
     - h+1
     - message type: 0 IQ data, 4 RMA
   * -
     - h+2, h+3
     - payload size in bytes, counted after the common header
   * - eCPRI type 0
     - h+4, h+5
     - PC_ID, the flow key
   * -
     - h+6
     - sequence number
   * -
     - h+7
     - E bit and subsequence (ignored)
   * -
     - h+8 on
     - IQ payload, payload size less 4 bytes
   * - 0xFC3D (IEEE 1914.3)
     - h
     - subType, must equal register ROE_SUBTYPE
   * -
     - h+1
     - flowID, the flow key
   * -
     - h+2, h+3
     - payload length in bytes, after the 8-byte header
   * -
     - h+4 to h+7
     - orderingInfo; the sequence number is byte h+7
   * -
     - h+8 on
     - IQ payload

The IQ payload starts at byte h+8 in both formats, which is always half way through a 32-bit word. The parser realigns it by 16 bits.

A frame with another EtherType, another message type, a bad revision, a key that matches no enabled flow, a payload length other than the flow's packet length, or fewer bytes than its header announces is dropped and counted. Bytes after the announced payload (Ethernet padding) are ignored.

Flows
=====

A flow is one antenna-carrier. Its table entry holds its key, its ring in the reorder store, its packet length and its start.

The payload of a flow's packets is one continuous bit stream, the flow's containers laid end to end. Stream bit k is bit (k mod 32) of payload word k/32, where payload word j holds payload bytes 4j to 4j+3 with byte 4j in bits 7:0. Every packet of a flow has exactly L payload words (register FLOW_LENGTH, 8 to 511), so packet s covers stream bits from 32·L·(s − s0) on, where s0 is the flow's first sequence number. Sequence numbers count modulo 256.

The flow starts playing when it is enabled and the framer's time {HFN, BF} equals its start time. From then on, every basic frame takes the next w bits of the stream, where w is the flow's width in that basic frame's container-map entry (0 to 240). So a packet's presentation time follows from s0, the start time, L and the map alone, and no packet carries a timestamp. If a packet has not been committed by its read-ahead point, its bits play as zeros and the stream position moves on as if it had played. A flow that is disabled or has not reached its start time keeps its container in the frame, filled with zeros. While MAP_VALID is 0 every width counts as 0, so no flow's stream position moves.

Reorder window and ring
-----------------------

``REORDER_SLOTS`` is 32 (allowed 16, 32 or 64, a power of two), the planned value, so the reorder window is at most 32 packets per flow and the eight flows' descriptors fill the 256 words of each descriptor SRAM. A flow's ring starts at word FLOW_RING_BASE of the 4,096-word pool and holds K extents of L words (FLOW_RING_EXTENTS, 2 to ``REORDER_SLOTS``). Packet s is stored in extent e(s) = (s − s0) mod K, at words FLOW_RING_BASE + e(s)·L onwards. The tracker keeps the extent of the base packet and counts on from it modulo K, so e(s) stays right across the 8-bit wrap when K does not divide 256. A packet's space is known before it arrives and is free again as soon as the packet K sequence numbers earlier has played, whatever order packets arrive in. The reorder window of a flow is K packets, at most ``REORDER_SLOTS``.

Software must give flows rings that do not overlap and fit in 4,096 words. Eight flows of 600-byte payloads (L = 150) fit three extents each (450 words of 512). A 1,492-byte payload (L = 373) is accepted. K = 1 is refused because its window would be the base alone. Packet s + 1 would then be accepted only once s is released, at the planning of the basic frame that plays the last bit of s, and the read-ahead of s + 1 falls in that same planning or one basic frame later, so no copy of it could be committed in time.

Sequence-window tracker
-----------------------

For each flow the tracker holds the base, which is the sequence number of the packet now playing (or of the first packet before the flow starts), and a bitmap of ``REORDER_SLOTS`` bits indexed by sequence number modulo ``REORDER_SLOTS``. Let d = (s − base) mod 256.

At the header of packet s the tracker decides in one cycle:

- late: d ≥ K, or s is at or behind the flow's read-ahead point. Dropped, and counted when the frame ends.
- duplicate: the bitmap bit of s is set. Dropped, and counted when the frame ends.
- accepted otherwise. The payload words are written into extent e(s) as they arrive.

A packet whose frame has the error flag is counted in RX_ERRORED instead, whatever the verdict at its header.

At the last word of an accepted packet the tracker commits it, which sets its bitmap bit and writes its descriptor, if and only if the frame has no error flag, its length was exactly L words, and s is still ahead of the read-ahead point. A commit in the same cycle as the read-ahead of its own slot is in time. Otherwise the packet is dropped and counted, its bit stays clear and its extent may be written again by a retransmission of s.

When the scheduler plans the basic frame that plays a packet's last bit, it releases the packet: its bitmap bit is cleared and the base moves to s + 1. A packet that played as zeros is released the same way. Whether a packet is committed is taken from its bitmap bit at the read-ahead, and its descriptor is then checked as described below. The bitmap update and the window check close in one cycle, so a release and a header check of the next sequence number in the same cycle see each other's effect.

Descriptors
-----------

A descriptor has 64 bits at 16 and 32 slots. The low half holds bits 11:0 start word, bits 20:12 length in words, bits 28:21 sequence number and bit 31 valid. The high half holds the arrival time in bits 22:0: {BFN bits 1:0, HFN, BF, core cycle within the basic frame}, as the framer counts them in the cycle of the commit. Bits 30:29 of the low half and 31:23 of the high half are reserved and written 0. A descriptor is stored at address flow·32 + (s mod 32), its low half in descriptor SRAM 0 and its high half in SRAM 1. At 16 slots the layout is the same and half of each SRAM is unused. At 64 slots a descriptor is its low 32 bits alone, stored at {flow, s mod 64}, so flows 0 to 3 use SRAM 0 and flows 4 to 7 use SRAM 1, and no arrival time is kept. The tracker writes it through port A at the commit, and the scheduler reads it through port B.

The scheduler reads the descriptor of a flow's next packet during the basic frame before the one that plays the packet's first bit. That read is the flow's read-ahead point. A packet committed before the read starts plays. A packet committed during that basic frame may play or not (the order is free), and one committed later is late. When a commit and a read-ahead meet on one descriptor in one cycle, the read is suppressed and the written data are loaded into the scheduler's copy, so no SRAM port pair reads and writes one address in the same cycle.

The scheduler checks the descriptor of every committed packet that it reads. The descriptor must be valid, hold the packet's sequence number and the flow's FLOW_LENGTH, and have its reserved bits at 0. A descriptor that fails the check means the descriptor store is faulty: the packet plays as zeros and is released as usual, DESC_ERRORS counts it and the descriptor alarm is set. A committed descriptor taken from the commit in the cycle of its read passes the check.

The scheduler decides the read-aheads of a basic frame in its core cycle 19, counting the cycle of the basic frame's playout match as 0, and issues them one a cycle from cycle 20 on, lowest flow first. The read of flow f therefore falls in cycle 20 + n, where n is the number of lower flows that read ahead in the same basic frame.

For a packet that passes, the scheduler measures its arrival margin, the time from its commit to its read-ahead: m = (T_read − T_commit) mod 4,915,200 core cycles, where T = (((BFN mod 4)·150 + HFN)·256 + BF)·32 + cycle. FLOW_MARGIN of the flow keeps the least m since it was last read. This is the late-arrival diagnostic of a fronthaul link, and a margin near 0 warns of packets that are about to arrive late. The modulus spans four radio frames, more than a full window of 32 packets of the longest length at the narrowest width.

Container rebuilder
===================

Each basic frame has a playout match, the core cycle in which the framer starts it. The container map and the control word of a basic frame are read before its match. At the match the rebuilder lays the flows' containers into the frame in flow order, from IQ bit 0 (frame bit 16) up, each w bits wide. A width is 0 or from 8 to 240, so the first IQ word of a frame draws on at most three containers. Frame bit b is bit (b mod 16) of CPRI word b/16, and word 0 is the control word.

The container bit pointer advances by up to 32 bits a cycle, and its stuffing decision closes in the same cycle: once the pointer reaches 240, or the last flow's container ends, the rest of the IQ field is zero. A map entry whose widths add up to more than 240 cannot be written. If the pointer would pass 240 anyway (SRAM content after power-up or BIST), it stops at 240, the rest of the frame is zero and the map alarm is set. The flows whose containers did not fit still move their stream positions by their full widths, so their later packets keep their times.

The shift-merge has two registered stages: a coarse stage selects the 32-bit lane, and a fine stage funnel-shifts by 0 to 31 bits over two adjacent lanes with a bit mask, because most containers cross a lane boundary.

A basic frame's first IQ word reaches the CPRI crossing within 9 core cycles of its match. Basic frames follow each other every 32 core cycles.

Until MAP_VALID is set the IQ field is all zero, because the map SRAM's content is undefined after power-up and after BIST.

Framer and CPRI output
======================

The framer counts basic frames (BF, 0 to 255), hyperframes (HFN, 0 to 149) and radio frames (BFN, 0 to 4095). A synchronized rising edge of ``frame_sync`` starts BF 0 of HFN 0 and a new BFN at the next basic-frame boundary, 32 to 63 core cycles after the edge reaches the pin. The first edge after reset sets BFN to 0 and frame lock (``status[0]``). A later edge that does not fall on a radio-frame boundary (within one basic frame) sets the sync alarm and restarts the count at BF 0, HFN 0 and the next BFN, keeping the phase of the basic frames. Lock stays set until the next reset. Without an edge the framer runs freely from reset without lock, and a pin that is already high when reset ends is no edge.

Each basic frame's control word Z.X (X = BF) comes from the control-word SRAM, except:

.. list-table::
   :header-rows: 1

   * - X
     - byte 0 (``cpri_tx_data[7:0]``, K flag ``cpri_tx_k[0]``)
     - byte 1 (``cpri_tx_data[15:8]``)
   * - 0
     - 0xBC, K28.5, K flag 1
     - 0x50
   * - 64
     - HFN
     - SRAM byte 1
   * - 128
     - BFN bits 7:0
     - SRAM byte 1
   * - 192
     - BFN bits 11:8 (upper four bits 0)
     - SRAM byte 1

Until CW_VALID is set, every byte that the SRAM would give is 0, so undefined SRAM content never reaches the radio. All K flags are 0 except on Z.0.0.

The CPRI crossing FIFO holds 16 words. After reset its read side starts once 8 words are written, and each ``cpri_clk`` cycle sends one word. The core side checks the level once per basic frame. If it moves more than 4 words from 8, the slip alarm is set, and at the end of the hyperframe the FIFO is emptied and centred again, so the output restarts with K28.5. If the read side finds the FIFO empty while it runs, it stops and stays stopped until the FIFO is centred again, and the core counts the stop as a slip in the same way. Each re-centring counts one slip. The output is idle (zero data, K flags 0) while the FIFO is not running.

RMA and the return stream
=========================

An RMA request (eCPRI type 4) has these fields after the common header at h: h+4 RMA ID, h+5 read/write in bits 7:4 (0 read, 1 write) and request/response in bits 3:0 (0 request), h+6 and h+7 element ID, h+8 to h+13 address (the low 16 bits are used, the rest must be 0), h+14 and h+15 data length in bytes, h+16 on the write data. Lengths are 4 to 32 bytes in steps of 4, and the address is a multiple of 4.

Each request is answered with one Ethernet frame on the return stream: destination and source addresses swapped, the same VLAN tag if any, EtherType 0xAEFE, eCPRI revision 1, type 4, and the request's RMA ID, element ID, address and data length. The response code (bits 3:0 of byte h+5) is 1 for a good response and 2 for a failure. A good read response carries the data. A write response and a failure carry none. Failures are an unmapped or read-only address, a bad length, a map write that is not exactly one whole entry, a map entry with a width from 1 to 7, a map entry whose widths add up to more than 240, a FLOW_LENGTH below 8, and a FLOW_RING with K below 2 or above ``REORDER_SLOTS``. A request with any failing word is answered with a failure and changes nothing.

At the request header, before any data, the RMA unit checks that the whole response fits in the free space of the return FIFO (32 words) and that the previous request has finished. A request that fails either check is dropped without answer, so the parser never waits. Requests that arrive while the Ethernet reset is pending are dropped the same way. Such a drop counts in RMA_DROPPED when the frame ends. A request whose frame has the error flag is dropped without an answer and counted in RX_ERRORED, not in RMA_DROPPED. Any other request is carried out after its last word has arrived. A read takes the value of each word when that word of the answer is written, after the answer's header words.

The return stream sends one byte a cycle of ``eth_rx_clk``, ``ret_data`` first byte first, with ``ret_valid`` high through the frame and ``ret_last`` on its last byte. A frame of fewer than 60 bytes is padded with zeros to 60.

Registers
=========

The register map, field by field, is in the interface document.

Memory BIST
===========

With ``test_mode`` at 1, a rising edge of ``bist_start`` (through a synchronizer) runs a March C− test on all twelve SRAMs through their BIST ports at ``core_clk``, over addresses 0 to 511 with the 256-word SRAMs idle in the upper half. ``status[0]`` rises when it ends (after about 5,100 cycles) and ``status[1]`` is 1 if any read miscompared. A miscompare in the last March element can reach ``status[1]`` up to 5 cycles after ``status[0]`` rises, so the tester reads ``status[1]`` eight or more core cycles after ``status[0]``, and the testbench accepts it up to 16 cycles after. A new start clears both, and a fall of ``test_mode`` ends the run. The SRAM contents are undefined afterwards.

Release 1.3 (ECO 2)
===================

Release 1.3 changes two rules, as ECO 2 on release 1.2's layout (ECO manual, ECO 2), and later releases keep them. The sections above state release 1.2's form of these two rules.

BIST done after the last compare. ``status[0]`` rises only once every read of the run has been compared. The BIST's done flag is held low while a read is anywhere in the compare pipeline (the bus read register, the three check stages and the compare stage), so ``status[1]`` is final on the first cycle where ``status[0]`` is 1. A tester may sample both pins on that cycle. A fault-free part shows 01 there and after, and a part with any miscompare shows 11 there and after. A run takes five core cycles more than in release 1.2, because done now waits for the compare of the last read. Every other rule of the Memory BIST section stands.

A ``frame_sync`` edge on the last cycle of a basic frame. In release 1.2 a synchronized edge that reaches the framer on the last cycle of a basic frame (``cycle_q`` = 31) is lost, because that cycle moves the pending edge for the next boundary into place and clears it in the same step. One edge phase in 32 is then ignored, and the chip neither realigns nor takes lock from it. From release 1.3 such an edge takes the boundary after the next one, like every edge after the read cycle, so every edge starts BF 0 32 to 63 core cycles after it reaches the pin, as the section Framer and CPRI output states. That count starts at the first ``core_clk`` edge after the pin edge. An edge that the synchronizer's first stage takes one cycle late starts BF 0 one cycle later, so in time the window is 31 to 64 cycles after the pin edge, in every release.

Release 1.4
===========

Release 1.4 keeps release 1.3's function and mends three rules, in a new layout of the base part (floorplan document, Release 1.4) and in the derivative. The sections above state the mended rules. Releases 1.2 and 1.3 differ as follows.

- A late or duplicate header is counted at the header, so a frame with the error flag whose header was late or a duplicate counts in LATE or DUPLICATE as well as in RX_ERRORED. An RMA request dropped for room or a busy engine counts in RMA_DROPPED even when its frame has the error flag.
- FLOW_RING accepts K = 1, with which only a flow's first packet can play.
- A CONTROL reset of the Ethernet or core domain after an ingress overflow sets the ingress overflow alarm again, because the core side of the overflow crossing is reset only with ``rst_n``, while the Ethernet side's toggle returns to 0 with the domain's reset. In release 1.4 the core side is reset with the Ethernet domain's reset as the core sees it (the reset of the ingress FIFO's read side), so clearing the toggle is no event. The other crossings carry levels, whose value after a reset is true, or Gray-coded FIFO pointers, whose two sides are reset from one source.

Sustained workload figures
==========================

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - meaning
   * - ``ingress_word_interval_cycles``
     - at most 3
     - core cycles per ingress word that the core accepts without loss
   * - ``basic_frame_interval_cycles``
     - exactly 32
     - core cycles between basic frames at the CPRI output
   * - ``playout_latency_cycles``
     - at most 9
     - core cycles from a basic frame's playout match to its first IQ word at the CPRI crossing

Sizing
======

The planned size is the design's own, read from synthesis with every unit kept (``make synth-units``) and from the final layout, at ``REORDER_SLOTS`` = 32 and the FIFO depths of the interface document. Synthesis with every unit kept gives 36,830 standard cells on 660,175 um2, 8,114 of them registers, beside the 12 SRAM macros and 85 pads; the flow's flat synthesis gives 36,122 cells by the sign-off's count (release run). Placement, the clock trees, timing repair, tie cells and spares bring the final layout to 46,260 standard cells on 892,763 um2 (release run), of which 45,530 serve the logic; the 73 spare groups hold 730 cells (8,874 um2), and fill and decap are counted apart. In the layout before the routed repair's 403 setup buffers (run "gated FIFO words" in the run records of the whole sign-off), 8,120 of the cells were flip-flops, 1,617 built the clock trees and gates, and 13,338 were buffers and inverters, most of them from timing repair at the slow corner. The limits' cell count is a ceiling that this size meets.

Standard-cell area of each unit after synthesis (um2, SRAM macros aside):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area
   * - ``fhb_rma``
     - 8,882
     - 141,521
   * - ``fhb_reorder`` (without SRAM wrappers)
     - 8,693
     - 125,362
   * - ``fhb_rebuilder``
     - 4,578
     - 76,088
   * - return FIFO (32 x 34)
     - 2,494
     - 68,420
   * - SRAM wrappers, 12
     - 1,572
     - 60,245
   * - ``fhb_seq_window``
     - 3,206
     - 46,401
   * - ``fhb_parser``
     - 2,462
     - 40,498
   * - ingress FIFO (16 x 34)
     - 1,260
     - 34,347
   * - CPRI FIFO (16 x 18)
     - 799
     - 20,650
   * - ``fhb_framer``
     - 821
     - 13,862
   * - ``fhb_mbist``
     - 678
     - 8,576
   * - the rest: ``fhb_eth_rx``, ``fhb_ret_tx``, ``fhb_cpri_tx``, ``fhb_reset_ctrl``, synchronizers, the 64 FIFO clock gates and the core's glue
     - 1,385
     - 24,205
   * - all standard cells
     - 36,830
     - 660,175

Derivative gilmer_fhb_deep
==========================

``gilmer_fhb_deep`` is a second part for fronthaul links with more packet delay variation. It has twice the reorder store and 64 reorder slots per flow, and otherwise release 1.4's function, pinout, pad order, clocks, modes and interfaces. Every section above applies to it except where this section says otherwise. Its top level is ``gilmer_fhb_deep``, which sets ``REORDER_SLOTS`` = 64 and ``BANK_WORDS`` = 1,024 (512 in ``gilmer_fhb``) on the same core, and its sources are release 1.4's with a patch of their own (README, Derivative). Its ID register reads 0x46480101, and the read-only CAPABILITY register gives its pool size and slot count (interface document, Derivative gilmer_fhb_deep).

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - instances
     - macro
     - words used
   * - data banks
     - ``u_bank_0`` to ``u_bank_7``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 1,024 each, the 8,192-word pool
   * - slot descriptors
     - ``u_desc_0`` (low half), ``u_desc_1`` (high half)
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 512 each, eight flows of 64 slots
   * - control words
     - ``u_cw_ram``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - as ``gilmer_fhb``
   * - container map
     - ``u_map_ram``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - as ``gilmer_fhb``

Pool and ring
-------------

The pool has 8,192 words with 13-bit word addresses. Word w lies in bank w[12:10] at row w[9:0]. A flow's ring starts at word FLOW_RING_BASE (0 to 8,191) and holds K extents of L words, with K from 2 to 64, so the reorder window of a flow is at most 64 packets. A ring must lie inside the pool: a FLOW_RING write is refused if K is outside that range, if its base field holds 8,192 or more, or if base + K·L exceeds 8,192 with the flow's present FLOW_LENGTH, and a FLOW_LENGTH write is refused if it would put the flow's ring beyond the pool. A FLOW_LENGTH word that follows the same flow's FLOW_RING word in one write request is judged against that request's new ring. Software must still keep the rings of different flows apart. Eight flows of 1,492-byte payloads (L = 373) fit two extents each, and one flow of them fits 21.

Descriptors at 64 slots
-----------------------

A descriptor has 64 bits and is stored at address {flow, s mod 64}, its low half in descriptor SRAM 0 and its high half in SRAM 1. The low half holds bits 12:0 start word, bits 21:13 length in words, bits 29:22 sequence number and bit 31 valid, with bit 30 reserved. The high half holds the arrival time in bits 22:0 as in ``gilmer_fhb``, with bits 31:23 reserved. Reserved bits are written 0 and checked at the read-ahead, so FLOW_MARGIN measures the arrival margin at 64 slots as it does at 32. The margin's modulus of four radio frames still spans a full window, 64 packets of the longest length at the narrowest width.

Memory BIST
-----------

March C− runs over addresses 0 to 1,023, the descriptor SRAMs idle above 511 and the 256-word SRAMs above 255. Release 1.3's done rule holds: ``status[0]`` rises once the last read has been compared, and ``status[1]`` is final on that edge. A run takes 10,249 ``core_clk`` edges from the rise of ``bist_start`` to the rise of ``status[0]`` (83.41 us at 122.88 MHz), against 5,129 in ``gilmer_fhb``. The tester's procedure is that of the test manual (Memory BIST from release 1.3) with this length.

Read timing
-----------

The bank read has one cycle, with the read register at the SRAM's ``B_DOUT``, as in ``gilmer_fhb``. The 1,024-word macro's clock-to-output is 7.42 ns at the slow corner, so the read closes only because the SRAMs are clocked ahead of the registers (floorplan document, Clock trees). The read path's slack at placement and after the clock tree is recorded in the run record of the derivative's first pass.

Planned size and RTL freeze
---------------------------

The derivative's first synthesis has 33,582 cells, 30,853 of them logic, against the ceiling of 64,000 and 30,798 for ``gilmer_fhb`` (sign-off ``size``, run record "Derivative gilmer_fhb_deep, first full pass"). By unit, with every unit kept (``make synth-units`` and ``make deep-synth-units``, standard cells under each unit, SRAM macros and pads aside), from ``gilmer_fhb`` to the derivative: tracker (``fhb_seq_window``) 3,219 to 4,808, RMA 5,911 to 6,632, reorder 9,357 to 9,818, parser 1,838 to 1,891, rebuilder 3,983 to 3,979, framer 923 to 924, MBIST 654 to 660, the core (``fhb_core``) 31,450 to 34,307, and the whole top 31,549 to 34,406 as synthesis counts it (record run at commit 9a4d2d8, run record "Derivative gilmer_fhb_deep, first full pass"; a development run on the same RTL patch gave the same counts for these units). The planned size of the derivative is that count, about 33,600 cells at synthesis and 46,900 placed and routed.

The derivative's RTL is frozen at the RTL patch of commit 9cf450d (``deep/rtl.patch``). Its first full pass asked for no RTL change: the bank read closes on the SRAM clock lead, and the one fault it found lay in the testbench. The outline that the 53% cell region gives is a die of 4,100 um by 2,040 um, 8,364,000 um2, with a cell region of 346 rows at 53.44% of its free rows in that pass. Later RTL changes of the derivative need a reason from a report, a review or a failing test.

