=====================
Units and their ports
=====================

``fhb_core`` holds the units below. Every signal between units is on ``core_clk``, active high unless it ends in ``_n``, and driven from a register wherever the pipeline allows. ``REORDER_SLOTS`` is a parameter of ``fhb_core``, ``fhb_seq_window``, ``fhb_reorder`` and ``fhb_rma`` (default 32).

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
   * - ``u_resets``
     - ``fhb_reset_ctrl``
     - all three
   * - ``u_eth_rx``
     - ``fhb_eth_rx``
     - ``eth_rx_clk`` (write side of the ingress FIFO inside)
   * - ``u_ingress_fifo``
     - ``fhb_async_fifo`` (16 x 34)
     - ``eth_rx_clk`` to ``core_clk``
   * - ``u_parser``
     - ``fhb_parser``
     - ``core_clk``
   * - ``u_seq_window``
     - ``fhb_seq_window``
     - ``core_clk``
   * - ``u_reorder``
     - ``fhb_reorder`` (eight banks ``u_bank_0`` to ``u_bank_7``, ``u_desc_0``, ``u_desc_1``, the playout scheduler)
     - ``core_clk``
   * - ``u_rebuilder``
     - ``fhb_rebuilder``
     - ``core_clk``
   * - ``u_framer``
     - ``fhb_framer`` (``u_cw_ram``, ``u_map_ram``, write side of the CPRI FIFO)
     - ``core_clk``
   * - ``u_cpri_fifo``
     - ``fhb_async_fifo`` (16 x 18)
     - ``core_clk`` to ``cpri_clk``
   * - ``u_cpri_tx``
     - ``fhb_cpri_tx``
     - ``cpri_clk``
   * - ``u_rma``
     - ``fhb_rma`` (registers, counters, response builder)
     - ``core_clk``
   * - ``u_ret_fifo``
     - ``fhb_async_fifo`` (32 x 34)
     - ``core_clk`` to ``eth_rx_clk``
   * - ``u_ret_tx``
     - ``fhb_ret_tx``
     - ``eth_rx_clk``
   * - ``u_mbist``
     - ``fhb_mbist``
     - ``core_clk``

Resets
======

``fhb_reset_ctrl`` takes ``rst_n``, ``test_mode``, ``scan_en`` and the three CONTROL request bits, and gives:

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - asserted by
     - used by
   * - ``core_rst_n``
     - ``core_clk``
     - ``rst_n``
     - RMA, registers, reset control, BIST
   * - ``dp_rst_n``
     - ``core_clk``
     - ``rst_n``, core reset
     - parser, tracker, reorder, rebuilder, framer
   * - ``ingress_core_rst_n``
     - ``core_clk``
     - ``rst_n``, core reset, Ethernet reset
     - read side of the ingress FIFO
   * - ``ret_core_rst_n``
     - ``core_clk``
     - ``rst_n``, Ethernet reset
     - write side of the return FIFO
   * - ``cpri_core_rst_n``
     - ``core_clk``
     - ``rst_n``, core reset, CPRI reset
     - write side of the CPRI FIFO
   * - ``eth_rst_n``
     - ``eth_rx_clk``
     - ``rst_n``, core reset, Ethernet reset
     - Ethernet edge, write side of the ingress FIFO
   * - ``ret_eth_rst_n``
     - ``eth_rx_clk``
     - ``rst_n``, Ethernet reset
     - read side of the return FIFO, return stream
   * - ``cpri_rst_n``
     - ``cpri_clk``
     - ``rst_n``, core reset, CPRI reset
     - read side of the CPRI FIFO, CPRI edge

The register-driven requests are masked while ``test_mode`` is 1. Each reset asserts asynchronously and is released by a ``fhb_reset_sync`` of its own domain, which ``test_mode`` and ``scan_en`` together bypass.

The three ``fhb_async_fifo`` instances keep their words in flip-flops. Each word loads on its own gated write clock: a ``fhb_clock_gate`` (the kit's ``sg13g2_slgcp_1``, a latch-based gate with a test enable) passes the write clock to a word only in a cycle that writes that word, and ``scan_en`` on its test enable opens every gate, so that the words shift with the rest of their chain. The gates replace a hold multiplexer on every stored bit, since the kit has no flip-flop with an enable. The pointers, their Gray copies and the synchronizers stay on the ungated clocks, and the read side reads the words as before.

Tracker and parser to reorder store
===================================

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``bank_write_valid``
     - 1
     - write one payload word into the pool
   * - ``bank_write_addr``
     - 12
     - pool word address; bits 11:9 select the bank
   * - ``bank_write_data``
     - 32
     - payload word, realigned
   * - ``commit_valid``
     - 1
     - commit a packet: write its descriptor
   * - ``commit_flow``
     - 3
     - flow
   * - ``commit_seq``
     - 8
     - sequence number
   * - ``commit_desc``
     - 64
     - descriptor as the specification lays it out, with the framer's time of the commit cycle in the high half
   * - ``slot_bitmap``
     - 8 x ``REORDER_SLOTS``
     - registered bitmaps, flow f at bits f·SLOTS onwards

Reorder store to tracker
========================

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``release_valid``
     - 1
     - the flow's base packet has played its last bit
   * - ``release_flow``
     - 3
     - flow
   * - ``flow_playing``
     - 8
     - the flow has passed its start time
   * - ``ahead_seq``
     - 8 x 8
     - read-ahead point per flow: the last sequence number whose descriptor was read (before the first read: start sequence − 1)

A commit of sequence s is in time if s is after ``ahead_seq`` as registered at the start of the cycle. When the scheduler reads the descriptor of the same flow and sequence number in the cycle of the commit, ``fhb_reorder`` suppresses the SRAM read and takes ``commit_desc`` and a set bitmap bit instead.

Reorder store to registers
==========================

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``ev_desc_error``
     - 1
     - a committed descriptor failed the check, one pulse per packet
   * - ``margin_valid``
     - 1
     - an arrival margin was measured
   * - ``margin_flow``
     - 3
     - flow
   * - ``margin_cycles``
     - 23
     - the margin in core cycles, 0 to 4,915,199

The read time of a margin is the cycle in which the scheduler issues the descriptor read, or takes the descriptor from the commit. The descriptor data leave the SRAM wrapper three cycles after the read and are checked from that register against the flow's read-ahead sequence and FLOW_LENGTH. A flow that has been disabled since the read is not checked and not measured. The result reaches ``ev_desc_error`` four cycles after the read, and the margin reaches ``fhb_rma`` five cycles after it. The ok bit of the packet lands one cycle after its start word, so the whole read-ahead still ends before the next match (assertion ``read_ahead_in_time``). Because no match falls between a read and its check, the check takes the read time from the framer (assertion ``read_in_frame``). At 64 slots ``margin_valid`` stays 0.

Reorder store and rebuilder
===========================

``fhb_reorder`` owns the pool's read port and the per-flow stream state (sequence number, word index, bit offset). ``fhb_rebuilder`` owns the container bit pointer, the chunk order and the shift-merge. Their interface is private to the two modules and is described in their own files.

Registers to the datapath
=========================

``fhb_rma`` drives, from registers:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``flow_enable``
     - 8
     - FLOW_KEY bit 31
   * - ``flow_kind``
     - 8
     - 0 eCPRI, 1 IEEE 1914.3
   * - ``flow_key``
     - 8 x 16
     - PC_ID or flowID
   * - ``flow_ring_base``
     - 8 x 12
     - first word of the ring
   * - ``flow_ring_extents``
     - 8 x 7
     - K
   * - ``flow_length``
     - 8 x 9
     - L, payload words per packet
   * - ``flow_start_seq``
     - 8 x 8
     - s0
   * - ``flow_start_time``
     - 8 x 16
     - {HFN, BF} of the first container
   * - ``roe_subtype``
     - 8
     - accepted IEEE 1914.3 subType
   * - ``map_valid``, ``cw_valid``
     - 1 each
     - CONTROL bits

Framer memories and RMA
=======================

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``mem_req``
     - RMA to framer
     - an access is waiting; held until granted
   * - ``mem_write``
     - RMA to framer
     - 1 write, 0 read
   * - ``mem_sel``
     - RMA to framer
     - 0 control words, 1 container map
   * - ``mem_addr``
     - RMA to framer
     - 8 bits, the entry
   * - ``mem_wdata``
     - RMA to framer
     - 64 bits (control words use bits 15:0)
   * - ``mem_grant``
     - framer to RMA
     - the access is taken in this cycle
   * - ``mem_rvalid``
     - framer to RMA
     - read data valid, three cycles after the grant
   * - ``mem_rdata``
     - framer to RMA
     - 64 bits

The framer's own reads have priority. An RMA access waits at most one cycle for a free cycle of its SRAM.

Status and events
=================

The framer gives ``frame_time`` (BFN 12, HFN 8, BF 8 bits), ``frame_cycle`` (5 bits, the core cycle within the basic frame, 0 in the cycle of the match) and ``frame_lock``. The tracker and the scheduler take the arrival and read times from ``frame_time`` and ``frame_cycle``. One-cycle event pulses go to ``fhb_rma`` for the counters and alarms: ``ev_slip``, ``ev_map_overrun``, ``ev_sync_moved`` from the framer, ``ev_ingress_overflow`` from the Ethernet edge (synchronized), ``ev_rx_frame``, ``ev_drop_format``, ``ev_drop_error`` from the parser, ``ev_late``, ``ev_duplicate``, ``ev_commit`` from the tracker, ``ev_desc_error`` from the reorder store. ``fhb_rma`` keeps FLOW_MARGIN, and a register read of FLOW_MARGIN sets it back in the cycle in which the response takes its value.
