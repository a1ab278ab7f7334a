===========
Integration
===========

gilmer-fhb is delivered as a whole chip with its pad ring, on a die of 4,100 x 1,700 um with 85 bond pads (65 signal and 20 supply). This manual gives what the package, board, test and chip-integration engineers need beyond the specification and the interface document.

Figures name the run that made them. "hand-off" is ``make handoff`` in the release run of release 1.1 (commit 1f4dc63, repeated on the same layout at f42b66a; a fresh clone with an empty build folder, 8 threads for the flow and 2 for the hand-off), on the same flow build that the release run's ``make signoff`` judged. "sign-off" is that ``make signoff``. Both are recorded in the run record "Release 1.1"; release 1.0's run (commit 77512d6) is in the run records of the whole sign-off (section Release run) and of the hand-off views.

Pads and supplies
=================

The pinout table ``doc/pinout.csv`` is written by ``flow/pinout.tcl`` from the final database on every ``make handoff``, and its first line names the commit and database of the run. It lists, one row per pad, the side, the place along the side (west to east on the south and north rows, south to north on the east and west rows), the pad instance, its cell, the signal or supply, the direction, the bond-pad centre in um from the die's lower left corner and the IO supply pair. The same run holds the table to the pinout section of the specification and fails on any difference.

.. list-table::
   :header-rows: 1

   * - side
     - pads
     - of which supply
     - bond-pad pitch (um)
   * - south
     - 43
     - ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
     - 80, and 84 on both sides of each supply pad
   * - north
     - 34
     - ``VDD`` and ``VSS`` three times, ``IOVDD``, ``IOVSS``
     - 101
   * - east
     - 4
     - all four
     - 228
   * - west
     - 4
     - all four
     - 228

Each bond pad is a 70 um square on TopMetal2 whose centre lies 105 um from its die edge. The inputs use ``sg13g2_IOPadIn`` (0.22 pF on the pad at every corner, from the pad Liberty) and the outputs ``sg13g2_IOPadOut16mA``.

The core runs from ``VDD``/``VSS`` at 1.2 V (1.08 V to 1.32 V over the corners) and the pad ring from ``IOVDD``/``IOVSS`` at 3.3 V (3.0 V to 3.6 V). Six core pairs feed the core ring. Four IO pairs feed the ring's IO rails, which run unbroken round the die, so every IO pair serves every pad. The table gives each pad the IO pair nearest to it along the ring as a guide for package and decoupling planning. The counts and pitches here are those of the hand-off's table.

.. list-table::
   :header-rows: 1

   * - IO pair
     - pads
     - outputs
     - inputs
   * - ``iovdd_south``/``iovss_south``
     - 39
     - 17
     - 18
   * - ``iovdd_north``/``iovss_north``
     - 26
     - 10
     - 10
   * - ``iovdd_west``/``iovss_west``
     - 13
     - 6
     - 3
   * - ``iovdd_east``/``iovss_east``
     - 7
     - 1
     - 0

The 18 CPRI outputs switch together on each ``cpri_clk`` edge, and 17 of them lie nearest the south IO pair (hand-off).

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock pin
     - frequency
     - board source
     - note
   * - ``core_clk``
     - 122.88 MHz (8.138 ns)
     - the board's radio reference
     - runs the core and memory BIST
   * - ``eth_rx_clk``
     - 62.5 MHz (16.000 ns)
     - forwarded by the MAC device with the Ethernet data
     - also clocks the return stream out
   * - ``cpri_clk``
     - 61.44 MHz (16.276 ns)
     - forwarded by the CPRI serializer
     - must come from the same reference as ``core_clk``

The three clocks are asynchronous to each other inside the chip. ``core_clk`` and ``cpri_clk`` may have any phase, but it must stay constant, because the CPRI FIFO is centred once and a drift of more than four words sets the slip alarm. In scan shift all three pins are driven from one 25 MHz tester clock.

Resets
======

``rst_n`` is active low and asserts every reset at once. Each clock domain releases it through its own two-stage synchronizer, two edges of that domain's clock after ``rst_n`` rises, so every clock must run for the release to complete. Software can reset one domain through a self-clearing bit of CONTROL. The bit reads 1 until the domain is released.

.. list-table::
   :header-rows: 1

   * - reset
     - held in reset
     - length
     - what the board sees
   * - ``rst_n``
     - every domain
     - as long as the pin is low, then two edges of each domain's clock
     - the CPRI output idle (zero data, K flags 0), ``ret_valid`` low, ``scan_out`` low, ``status`` 00
   * - ``core_reset``
     - parser, tracker, reorder scheduler, rebuilder, framer timing, ingress FIFO, write side of the CPRI FIFO
     - 16 ``core_clk`` cycles
     - the Ethernet edge discards input up to the next last beat, and the CPRI output idles until its FIFO is centred again, while RMA and the return stream keep working
   * - ``cpri_reset``
     - CPRI edge and both sides of the CPRI FIFO
     - 16 ``core_clk`` cycles, and until ``cpri_clk`` runs
     - basic frames are dropped, and the output restarts centred at the next basic frame
   * - ``eth_reset``
     - Ethernet edge, ingress FIFO, return FIFO and return stream
     - 64 ``core_clk`` cycles, after the RMA answer and the return FIFO have drained
     - the frame being received is lost, and the first frame after the release is discarded

After every reset of the Ethernet domain, power-up included, the MAC device must send one frame of any kind before the first frame that matters. While ``test_mode`` is 1 the three CONTROL resets are masked. In scan shift the synchronizers are bypassed, so ``rst_n`` resets the chip directly.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - ``status[1]``, ``status[0]``
   * - ``func``
     - 0
     - 0
     - as above
     - alarm, frame lock
   * - ``shift``
     - 1
     - 1
     - all three pins from one 25 MHz tester clock
     - not used
   * - ``mbist``
     - 1
     - 0
     - ``core_clk`` at 122.88 MHz
     - BIST fail, BIST done

Both mode pins are static and must stay at their values for the whole of a mode.

Scan shift runs four chains from ``scan_in[n]`` to ``scan_out[n]``, of 2,024, 2,025, 2,024 and 2,025 flip-flops, with six lockup latches where a chain passes from one clock to another (hand-off database, ``scan_chains.txt`` of the flow build). The tester holds ``rst_n`` high while it shifts. To leave scan shift after a reset, ``test_mode`` and ``scan_en`` must return to 0 while ``rst_n`` is still low. A ``core_clk`` edge in shift after ``rst_n`` rises loads the chains into the flip-flops. In functional mode ``scan_out`` is driven low.

Memory BIST starts on a rising edge of ``bist_start`` while ``test_mode`` is 1 and ``scan_en`` is 0. It runs March C− over all twelve SRAMs at ``core_clk``. ``status[0]`` rises when it ends, after about 5,100 cycles (5,000 to 5,250 in the testbench's ``mbist`` run, Verification manual, section Runs), and ``status[1]`` is 1 if any read miscompared. A miscompare in the last March element reaches ``status[1]`` up to five cycles after ``status[0]`` rises, so the tester reads ``status[1]`` eight or more cycles after done (Test manual, Memory BIST). A new edge of ``bist_start`` clears both, and a fall of ``test_mode`` ends the run. The SRAM contents are undefined afterwards, so the control words and the container map must be written again (``cw_valid`` and ``map_valid``). ``bist_start`` is ignored while ``test_mode`` is 0.

Board timing
============

The budgets below are those of ``constraints/`` and are timed at the clock's pin, with the edge at the pin as time 0. The constraints load every output with the board's 5 pF and drive every input through ``sg13g2_buf_4`` as a stand-in for the board's driver. They add 0.25 ns (setup) and 0.05 ns (hold) of clock uncertainty and 5% derates. The chip's own figures are from the hand-off's timing runs, which time the flat netlist with the corner's SPEF and without the board's driver, so the board must add its own driver's delay on the clock and data pins.

.. list-table::
   :header-rows: 1

   * - interface
     - clock, rising edge
     - budget at the pins
     - chip at the pins, slow corner
     - chip at the pins, fast corner
   * - ``eth_rx_data``, ``eth_rx_valid``, ``eth_rx_last``, ``eth_rx_error``
     - ``eth_rx_clk``
     - input delay 7.2 ns maximum and 0 ns minimum, so the input changes between the edge that launches it and 7.2 ns after it, and is taken on the next edge
     - setup slack 5.154 ns
     - hold slack 0.336 ns
   * - ``ret_data``, ``ret_valid``, ``ret_last``
     - ``eth_rx_clk``
     - output delay 7.2 ns maximum and 0 ns minimum, so the output must be valid 8.8 ns after the edge and may not change before it
     - clock to output 4.942 to 5.897 ns
     - clock to output 1.856 to 2.466 ns
   * - ``cpri_tx_data``, ``cpri_tx_k``
     - ``cpri_clk``
     - output delay 6.5 ns maximum and 0 ns minimum, so the output must be valid 9.776 ns after the edge and may not change before it
     - clock to output 4.619 to 5.646 ns
     - clock to output 1.705 to 2.325 ns
   * - ``status``
     - none
     - a level, at most 8.138 ns from its register
     - met (sign-off)
     - no hold check
   * - ``scan_in``, ``scan_out`` in shift
     - ``core_clk`` at 25 MHz
     - input 10 ns maximum and 0 ns minimum, output 10 ns maximum and 0 ns minimum
     - setup slack +1.864 ns in shift (sign-off)
     - hold slack +0.105 ns (sign-off)

The sign-off met every budget in every mode and corner, with a worst setup slack of +0.398 ns (func and mbist, slow) and a worst hold slack of +0.087 ns (fast), and the port registers of each interface within 0.03 ns of their clock's mean arrival, against 0.5 ns (sign-off). Release 1.1 balances the gated banks in their domain's tree, so no port register needs a buffer ahead of its clock pin (floorplan manual, Clock trees). The enables of the 277 clock gates are timed as clock gating checks in every mode and corner.

Asynchronous inputs
-------------------

``rst_n``, ``frame_sync`` and ``bist_start`` have no clock. Each passes a two-stage synchronizer clocked by ``core_clk``, and the constraints bound each to one ``core_clk`` period (8.138 ns) up to the first synchronizer stage, with no hold check. ``rst_n`` asserts the resets at once and is released through the synchronizers. ``frame_sync`` and ``bist_start`` act on a rising edge as the synchronizer sees it, so a pulse shorter than a ``core_clk`` period can be missed, and each should stay high for at least two periods (16.3 ns). A ``frame_sync`` edge starts basic frame 0 of a new radio frame 32 to 63 ``core_clk`` cycles after it reaches the pin. ``test_mode`` and ``scan_en`` are static. Outside scan shift ``scan_in`` is a level that the board holds and is bounded like the asynchronous inputs.

Hand-off views
==============

``make handoff`` writes every view from the database of the flow build named by ``FLOW_BUILD`` (``build/flow`` by default) into ``FLOW_BUILD/handoff/``, together with ``manifest.sha256``, which lists the checksum of each view and of the GDS. ``make gds`` builds the GDS. ``make handoff`` only reads it and fails if it is older than the final database, so a release runs ``make final gds handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
     - corner
   * - layout
     - ``final.gds`` (beside the folder)
     - ``make gds``: the final DEF with the kit's cell, pad and SRAM layouts, seal ring and fill
     - all
   * - pinout
     - ``pinout.csv``, also committed as ``doc/pinout.csv``
     - ``flow/pinout.tcl`` from the final database
     - all
   * - LEF abstract
     - ``gilmer_fhb.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: the die with each port on its bond pad (TopMetal2) and every layer blocked
     - all
   * - timing models
     - ``gilmer_fhb_slow.lib``, ``gilmer_fhb_typ.lib``, ``gilmer_fhb_fast.lib``
     - ``write_timing_model`` in functional mode, one tool run for each corner with only that corner's libraries, on that corner's SPEF
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V, -40 C; SRAMs -55 C)
   * - gate netlist
     - ``gilmer_fhb.v``
     - copy of the final netlist, without bond pads, corners, pad fillers, decap and fill cells
     - all
   * - power-aware netlist
     - ``gilmer_fhb_power.v``
     - ``write_verilog -include_pwr_gnd``: the same cells with their supply pins and the ports ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``
     - all
   * - parasitics
     - ``gilmer_fhb_slow.spef``, ``gilmer_fhb_typ.spef``, ``gilmer_fhb_fast.spef``
     - one extraction with the flow platform's rules, written once for each corner
     - slow (maximum RC), typical (nominal), fast (minimum RC)
   * - constraints
     - ``gilmer_fhb_func.sdc``, ``gilmer_fhb_shift.sdc``, ``gilmer_fhb_mbist.sdc``
     - ``write_sdc -mode`` for each mode after the clock tree, with propagated clocks
     - all

The extraction rules are nominal. As in the routed repair and the sign-off, the slow file carries 1.12 times the extracted capacitance and the fast file 0.88 times, through the capacitance unit in its header, and resistance is nominal in all three. The SDC writer names the slow library in ``set_driving_cell``, which a tool run with the fast libraries alone cannot find, so the library is taken out of the written files and the cell is found by its name.

A fresh run of the tool then reads every view back. It fails if the netlist's pads or their cells differ from the pinout table, if a LEF pin shape or a GDS pin label is not on the bond pad that the table gives for its signal, if the pins of the LEF, of a timing model or of a SPEF differ from the 65 ports of the netlist, if the slow model's delays are not the longest and the fast model's the shortest, if a SPEF's capacitance unit is not its corner's factor, if an SDC names a library or a port that the netlist lacks, or differs from its mode's case analysis, or if the power-aware netlist differs from the gate netlist by more than its supply ports. The run record "Hand-off views" gives what the last run printed.

What the views leave out
------------------------

- The SPEF leaves out the nets without a wire: the 65 pad nets, on which each bond pad abuts its pad cell, the unused SRAM outputs and the spare-cell outputs (1,000 drivers, hand-off). A timer then takes each pad's own capacitance from the pad Liberty.
- The timing models are made in functional mode alone. The scan and BIST modes have no model.
- The models leave out path exceptions given with ``-to`` or ``-through``: the 8.138 ns bounds between the clocks and the 8.138 ns bound on ``status``. ``status`` appears with plain clock-to-output arcs from ``core_clk``.
- The four ``scan_out`` pins have no timing arcs, because functional mode holds ``scan_en`` at 0 and that gates them.
- The models are made without ``set_driving_cell``, because the model would otherwise carry the board's driver into every input arc. The board's drive and load must be given where the model is used. The output arcs are tabled up to 15 pF.
- The model writer gives every supply the core voltage, so ``IOVDD`` is set afterwards from the pad library of the corner (3.0 V slow, 3.3 V typical, 3.6 V fast).

Bring-up
========

After ``rst_n`` rises, software configures the chip through RMA and then enables the flows:

1. Send one frame of any kind, which the Ethernet edge discards.
2. Write the control words (``CW``), then set ``cw_valid``. Until then every control-word byte but the sync byte, HFN and BFN is zero.
3. Write the container map (``MAP``), one whole entry per request, then set ``map_valid``. Until then the IQ field is zero and no flow's stream moves.
4. For each flow, write ``FLOW_RING``, ``FLOW_LENGTH`` and ``FLOW_START`` while it is disabled, then write ``FLOW_KEY`` with the enable bit. Each ring holds 2 to 32 extents, and rings must not overlap and must fit in the 4,096-word pool.
5. Pulse ``frame_sync`` at a radio-frame boundary. ``status[0]`` rises with frame lock.

``status[1]`` shows any alarm that ALARM_ENABLE selects. The ALARM register tells which, and a write of 1 clears a bit.

Known limits
============

- A frame one byte short of its announced length reaches the pins with the MAC device's pad byte in place of its last byte, because the beat stream carries no byte count. It is taken as whole, with the pad byte as its last payload byte. This follows from the interface and was not run on the bench.
- An RMA request that arrives while the previous answer is still being built is dropped and counted in RMA_DROPPED, so back-to-back requests need a gap of about one response time.
- A frame held open for more than about 256 packet times of its flow, by ``eth_rx_valid`` low, can see its sequence number come round again. The tracker's window check then judges it against the new base.

Frames short of their length
----------------------------

Earlier text of this manual listed, as a known limit, that a frame ending exactly two bytes short of its announced length was not detected, for want of a half-word flag in the ingress FIFO word. That was wrong, and release 1.0 drops such a frame as the specification (Frame formats) says. The IQ payload starts half way through a 32-bit FIFO word and the parser realigns it by 16 bits, so a payload word is complete only once the high half of the next FIFO word has arrived. A good IQ frame has an odd number of beats and ends with a half word, whose high half completes the last payload word. A frame one beat short ends with a whole word instead, its last beat never completes a payload word, and the parser sees one payload word fewer than FLOW_LENGTH. The bench run ``short`` (``make short-frame``, from a patch on a copy of the bench) sends such frames among good ones on an eCPRI flow without a VLAN tag and an IEEE 1914.3 flow with one, on the unchanged release 1.0 RTL: each is dropped and counted in ``RX_DROPPED``, its extent takes the good copy that follows, and a packet whose only copy was short plays zeros. The same run sends an RMA write of 32 bytes whose 62-byte frame ends one beat short, and the RMA unit drops it without an answer, counts it in ``RX_DROPPED`` and writes nothing. The run passes on the RTL and on the release run's routed netlist, and fails on an RTL whose parser keeps such frames and on one whose RMA unit carries out such a write (``make check-cases``, cases ``short_frame`` and ``short_frame_rma``).

Release 1.2
===========

Release 1.2 keeps the pinout, die, pads, macros, clocks, modes and port budgets of release 1.1, and the port figures above, read on release 1.1's layout, were not read again. Its cell region holds the lower 255 of the core's 261 rows with decap in the six rows above (floorplan manual, Cell region height), and its release run (commit 22c9a40, run record "Release 1.2") met every mode and corner with a worst setup slack of +0.386 ns (func and mbist, slow) and a worst hold slack of +0.090 ns (fast). Its ``make handoff`` wrote the views and the pinout table anew from that layout, with the same pins and pads.

Release 1.3 (ECO 2)
===================

Release 1.3 is release 1.2's layout with a metal-only change on two spare groups (ECO manual, ECO 2). Pinout, die, pads, macros, clocks, modes, port budgets and every base layer are release 1.2's, and its release run (commit 818aa77, run record "Release 1.3") met every mode and corner with release 1.2's worst slacks, +0.386 ns setup and +0.090 ns hold, and wrote the views and the pinout table anew from the ECO's layout with the same pins and pads. Two rules change (specification, Release 1.3).

- Memory BIST: ``status[0]`` rises at the 5,129th ``core_clk`` edge after ``bist_start``, once the last read has been compared, and ``status[1]`` is final on that edge. The tester may sample both pins when done rises (Test manual, Memory BIST from release 1.3). A program that reads eight or more cycles after done serves both releases.
- ``frame_sync``: every synchronized edge starts BF 0 31 to 64 ``core_clk`` periods after it reaches the pin, since the synchronizer's first stage can take an edge one cycle late. A release 1.2 part ignores an edge that reaches the framer on the last cycle of a basic frame, one phase in 32. Where the board derives ``frame_sync`` from the reference of ``core_clk``, that phase repeats every radio frame (1,228,800 cycles, a multiple of 32), so a release 1.2 part can miss every edge. On such a board, moving the edge of a release 1.2 part by half a basic frame (16 ``core_clk`` periods) avoids it.

Release 1.4
===========

Release 1.4 is a new layout of the base part from release 1.3's RTL with three mends (specification, Release 1.4), on release 1.2's die, pads, pad order, pad cells, macros and floorplan, so the pinout, the port budgets and the board's connections are release 1.3's. Its views and pinout table come from its own database (``make release14-handoff``, run record "Release 1.4"). A host sees three rules change.

- A frame with the error flag counts in RX_ERRORED and in no other counter. Software that added LATE, DUPLICATE and RX_ERRORED to count bad frames counted such a frame twice on release 1.3.
- FLOW_RING refuses K of 0 or 1 with a failure and keeps its value. Each ring holds 2 to 32 extents.
- A CONTROL reset of the Ethernet or core domain does not set ALARM bit 3, so software may clear ALARM before such a reset and rely on it afterwards.

Derivative gilmer_fhb_deep
==========================

``gilmer_fhb_deep`` has the pads, pad order, pad cells, clocks, modes, resets and interfaces of release 1.4 (specification, Derivative gilmer_fhb_deep), and the sections above apply to it except where this section says otherwise. Its pinout, views and IR maps come from release 1.4's release run (commit fa6148e, routed DEF ``9e9707c4...``, run record "Release 1.4"). The timing figures at the pins below were read on the layout before it (routed DEF ``29d38d03...``, run record "Derivative gilmer_fhb_deep, closure"), "deep hand-off" being ``make deep-handoff`` in the clean clone at commit 74180dc and "deep sign-off" ``make deep-signoff`` at commit 3f30417, and were not read again on release 1.4's layout, whose pads, pad cells and port budgets are the same and whose sign-off slack check, port budgets included, passed.

Outline and pads
----------------

The derivative's die departs from the base's outline. The base is pad-limited at 4,100 x 1,700 um, about 2.4:1. The derivative's eight 1,024-word banks need a taller core, so its die is core-limited at 4,100 x 2,040 um (8.36 mm2, about 2.0:1), as derived in the floorplan manual (Derivative gilmer_fhb_deep). Every pad keeps its side and its place in the order. The south row keeps its positions, the north row keeps its x positions and lies 340 um further north, and the east and west rows spread their four pads each over the taller sides. The bond pads are the base's, 70 um squares on TopMetal2 whose centres lie 105 um from the die edge.

.. list-table::
   :header-rows: 1

   * - side
     - pads
     - bond-pad centres (um)
     - bond-pad pitch (um)
   * - south
     - 43
     - y = 105, x = 360 to 3,740, as in the base
     - 80, and 84 on both sides of each supply pad
   * - north
     - 34
     - y = 1,935 (base 1,595), x = 381 to 3,714
     - 101
   * - east
     - 4
     - x = 3,995, y = 576 to 1,464 (base 508 to 1,192)
     - 296 (base 228)
   * - west
     - 4
     - x = 105, y = 576 to 1,464 (base 508 to 1,192)
     - 296 (base 228)

The pad centres are in the derivative's own pinout table, ``doc/pinout_deep.csv``, which ``make deep-handoff`` writes from the final database in the format of ``doc/pinout.csv`` and holds to the specification's Pinout. The taller sides change which IO pair lies nearest each pad. The rails still join every pair all round the die.

.. list-table::
   :header-rows: 1

   * - IO pair
     - pads
     - outputs
     - inputs
   * - ``iovdd_south``/``iovss_south``
     - 42
     - 18
     - 20
   * - ``iovdd_north``/``iovss_north``
     - 28
     - 11
     - 10
   * - ``iovdd_west``/``iovss_west``
     - 10
     - 5
     - 1
   * - ``iovdd_east``/``iovss_east``
     - 5
     - 0
     - 0

All 18 CPRI outputs lie nearest the south IO pair (deep hand-off). No package data are in the project, so the package cavity, the bond-wire lengths and the fit of either die in a package were not checked. A package chosen for the base's die must be checked again for the derivative's.

Bring-up
--------

A board that may carry either part reads the part's identity before it lays out any ring. After ``rst_n`` rises, software configures the derivative through RMA:

1. Send one frame of any kind, which the Ethernet edge discards.
2. Read ID (0x0000) and CAPABILITY (0x001C). The derivative reads ID 0x46480101 and CAPABILITY 0x20000040, an 8,192-word pool and 64 reorder slots per flow. On ``gilmer_fhb`` the CAPABILITY read fails, and the host then uses the base's ring layout.
3. Write the control words and set ``cw_valid``, then write the container map and set ``map_valid``, as for the base.
4. For each flow, write FLOW_RING, FLOW_LENGTH and FLOW_START while it is disabled, then FLOW_KEY with the enable bit. Each ring must keep the limits below and stay apart from the other flows' rings.
5. Pulse ``frame_sync`` at a radio-frame boundary. ``status[0]`` rises with frame lock.

.. list-table::
   :header-rows: 1

   * - ring limit
     - ``gilmer_fhb``
     - ``gilmer_fhb_deep``
   * - pool
     - 4,096 words in eight banks of 512
     - 8,192 words in eight banks of 1,024, word w in bank w[12:10] at row w[9:0]
   * - FLOW_RING base
     - 12 bits, 0 to 4,095
     - 13 bits, 0 to 8,191; a write with any of bits 15:13 set is refused
   * - extents K
     - 2 to 32
     - 2 to 64
   * - end of the ring, base + K·L
     - not checked, software keeps it within 4,096
     - at most 8,192; a FLOW_RING or FLOW_LENGTH write that exceeds it is refused

A refused write answers with a failure and changes nothing. A FLOW_LENGTH word that follows the same flow's FLOW_RING word in one write request is judged against that request's new ring. Eight flows of 1,492-byte payloads (L = 373) fit two extents each, and one such flow alone fits 21. A release 1.3 part has no field for a base above 4,095 and no pool check, so it accepts the derivative's ring layout with a good response, drops bit 12 and lays the upper rings over the lower ones (design review, D2). The ID and CAPABILITY reads of step 2 are the only guard.

Memory BIST on the derivative takes 10,249 ``core_clk`` edges from ``bist_start`` to ``status[0]`` (83.41 us at 122.88 MHz), and ``status[1]`` is final on that edge (test manual, Memory BIST of gilmer_fhb_deep). Its four scan chains hold 2,119 and 2,120 flip-flops with seven lockup latches (test manual, Scan chains of gilmer_fhb_deep), so a pattern takes 2,120 shift cycles.

Board timing
------------

The derivative's constraints are the base's, so the budgets of Board timing above hold unchanged. The chip's figures at the pins below are from the deep hand-off's timing runs, which time the flat netlist with the corner's SPEF and without the board's driver, as for the base.

.. list-table::
   :header-rows: 1

   * - interface
     - clock, rising edge
     - chip at the pins, slow corner
     - chip at the pins, fast corner
   * - ``eth_rx_data``, ``eth_rx_valid``, ``eth_rx_last``, ``eth_rx_error``
     - ``eth_rx_clk``
     - setup slack 5.520 ns
     - hold slack 0.440 ns
   * - ``ret_data``, ``ret_valid``, ``ret_last``
     - ``eth_rx_clk``
     - clock to output 5.275 to 6.298 ns, against 8.8 ns
     - clock to output 2.007 to 2.651 ns
   * - ``cpri_tx_data``, ``cpri_tx_k``
     - ``cpri_clk``
     - clock to output 4.278 to 5.295 ns, against 9.776 ns
     - clock to output 1.571 to 2.189 ns
   * - ``status``, ``scan_in``, ``scan_out``
     - as for the base
     - met (deep sign-off)
     - met (deep sign-off)

The deep sign-off met every budget in every mode and corner (slack 60 of 60), with a worst setup slack of +0.333 ns, on a bank read in func at the slow corner, and a worst hold slack of +0.084 ns. The return outputs keep 2.25 ns of setup slack at the slow corner.

Hand-off views
--------------

``make deep-handoff`` writes the views of Hand-off views above from the derivative's final database into ``build/deep/flow/handoff/``, under the top's name (``gilmer_fhb_deep.lef``, ``gilmer_fhb_deep_slow.lib`` and so on), with the manifest. ``make deep-final deep-gds`` builds the database and the GDS first. The read-back is the base's and passed at the deep hand-off: 85 pads and 65 ports in the netlist as in the pinout table, a LEF of 4,100 x 2,040 um with its 85 pin shapes on the bond pads, three models of 65 pins and 119 timing groups each whose longest delays fall from 9.182 ns (slow) through 5.690 ns to 3.883 ns (fast), SPEF with the capacitance units 1.12, 1.0 and 0.88, and 85 pin labels in the GDS.

The models leave out what the base's leave out (What the views leave out, above). They are made in functional mode alone, without the path exceptions, the ``scan_out`` arcs and the board's driver, and their ``IOVDD`` is set from the pad library of the corner. Every corner's SPEF leaves out 1,104 drivers, all on nets without a wire (the 65 pad nets, the unused SRAM outputs and the spare-cell outputs). The pins and their names are the base's, while the LEF's outline and its north, east and west pin places differ.

Not checked for the derivative: its models against flat timing at a top level, its LEF in another design or against the GDS beyond the pin labels, and any package or simultaneous-switching model.

Open items
==========

- The models were not compared with flat timing of the netlist and SPEF at the top, and the LEF abstract was not placed in another design or compared with the GDS beyond the pin labels.
- No simultaneous-switching or package model was run, and the IO pair of each pad in the table is a guide only.
- The scan chain order is written by the flow (``scan_chains.txt``) but is no hand-off view, and no test patterns exist.
