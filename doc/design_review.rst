=============
Design review
=============

The plan was reviewed against the requirements before design work began, again by a second reading of the plan, and the design was reviewed a third time at the RTL freeze and a fourth time after release 1.0. Each row below was shown with a failing case. The fix is the one built, and the last column names the test or run that shows it. Bench runs are listed in the verification plan.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Fixed slots of 512 / ``REORDER_SLOTS`` words hold 64 bytes at 32 slots. A 64-byte payload costs about 110 bytes on the wire, so the link carries about 580 Mb/s of IQ against the 921.6 Mb/s of a full option 2 IQ field, and a 1,492-byte payload fits nowhere.
     - high
     - Each flow has a ring of K extents of L words anywhere in the pooled 4,096 words, set by register. ``REORDER_SLOTS`` sets only the sequence window.
     - bench ``workload`` (payloads of several hundred bytes) and ``jumbo`` (1,492 bytes); message model
   * - R2
     - The scheduler has read the descriptor of packet s ahead of its match when the tail of s arrives and writes it, so s plays stale data or zeros although it was in time. A write and a read of one descriptor in one cycle return undefined data from the two-port SRAM.
     - high
     - The scheduler publishes its read-ahead point per flow. A commit at or behind it is late and the slot plays zeros. A commit in the cycle of its own read-ahead is forwarded into the scheduler's copy and the SRAM read is suppressed.
     - pipeline model; bench ``loss`` (commits just before and just after the read-ahead point); assertion in ``fhb_reorder`` that no descriptor or bank address is read and written in one cycle
   * - R3
     - The bitmap bit was set at the sequence word. An errored or over-long packet then plays, and its good retransmission is dropped as a duplicate.
     - high
     - The header only checks for late and duplicate. The commit at the last word sets the bit and writes the descriptor only with no error, the exact length and the slot still ahead of the read-ahead point.
     - bench ``loss`` (errored and over-long packets, each followed by a good copy); message model
   * - R4
     - An RMA write of the Ethernet reset bit resets the return path that carries its own response, so the bit never clears. Resetting one side of a crossing leaves the other side's pointer stale.
     - high
     - The bit is a request. The core waits for the return FIFO to drain, holds the Ethernet domain and the core sides of both Ethernet crossings for 64 cycles, then clears the bit. Every crossing FIFO is reset on both sides when either domain is reset.
     - bench ``resets`` (each domain alone in mid-traffic, the Ethernet reset by RMA, an RMA read in the first cycle after each release)
   * - R5
     - 43 south pads need 3,440 um between the corners plus fillers, and a 70 um bond pad and the seal ring lie outside the I/O cells. A 4.0 mm die holds 42.
     - high
     - Die about 4.10 x 1.70 mm, derived in the floorplan document.
     - floorplan run with all 85 pads placed; the floorplan check on pad sides and die size
   * - R6
     - Metal5 is horizontal in this kit, so the ingress bus cannot cross the macros north to south on it. Macros 40 um apart failed global routing in earlier IHP layouts.
     - high
     - The ingress bus runs through gaps of at least 60 um between macros on Metal2 and Metal4, or on TopMetal1 between straps. The gaps carry soft placement blockages, and no pin edge faces a narrow channel.
     - placement and global route: overflow, congestion map and layout picture in the run records
   * - R7
     - With 48 slots, seq mod 48 jumps at the 8-bit wrap, so sequence 0 lands on sequence 240's slot while 240 is still buffered.
     - medium
     - ``REORDER_SLOTS`` is a power of two. Extents count from the flow's first sequence number modulo K, and a packet is accepted only within K of the base, so no two live packets share an extent.
     - bench ``wrap`` (several wraps); message model across the wrap
   * - R8
     - The IQ field starts at frame bit 16, so most containers cross a 32-bit lane. A fine shift inside one lane drops the bits that cross.
     - medium
     - The fine stage is a funnel shift of 0 to 31 bits over two adjacent lanes with a bit mask.
     - bench ``map`` (widths that cross every lane boundary, checked bit for bit)
   * - R9
     - Asynchronous clock groups remove the bound that the Gray pointers need, and in shift mode they leave every lockup-latch hop untimed.
     - medium
     - No clock groups. Each ordered pair of clocks has ``set_max_delay -ignore_clock_latency`` of at most 8.138 ns and a false hold path. In shift mode the three clocks share one waveform.
     - ``signoff run --early`` in CI; the constrained and exceptions checks of the full run
   * - R10
     - RMA reads take far longer on the 8-bit return stream than on the input. If RMA waits, the parser stops and the ingress FIFO, which has no ready towards the MAC, overflows into the IQ packets behind.
     - medium
     - At the request header the RMA unit checks for room for the whole response. A request that does not fit is dropped and counted, and the parser never waits.
     - bench ``rma_flood``
   * - R11
     - A container-map entry written in two halves sums to 256 bits between them, and the pointer runs into the next control word. Power-up or BIST leftovers do the same.
     - medium
     - Map entries are written only whole, in one SRAM cycle, and an entry over 240 bits is refused. The pointer stops at 240 and raises the alarm. IQ bits are zero until MAP_VALID.
     - bench ``map`` (partial and oversized writes refused, live update, a run after BIST)
   * - R12
     - With the reset synchronizers bypassed whenever ``test_mode`` is 1, memory BIST releases ``rst_n`` asynchronously at 122.88 MHz.
     - medium
     - Bypass only while ``test_mode`` and ``scan_en`` are both 1.
     - bench ``mbist``; the crossings check in every mode
   * - R13
     - A framer 1.6 mm from the rebuilder leaves no stage for the run in the 9-cycle playout latency.
     - medium
     - The framer and the CPRI FIFO's write side sit east of the bank rows beside the rebuilder. The FIFO's read side spans the distance at 16.3 ns.
     - bench figure ``playout_latency_cycles``; placed timing of the path

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - case
     - failing case
     - severity
     - outcome
     - covered by
   * - S1
     - Space freed in arrival order: after the arrival order 0, 2, 1, 3, 4 at 600-byte payloads, packet 4 finds only 62 free words and is dropped although packet 1 has played.
     - high
     - Fixed differently. A packet's extent follows from its sequence number, so it is free as soon as the packet K numbers earlier has played, whatever the arrival order.
     - bench ``workload`` (that arrival order at L = 150, K = 3); message model
   * - S2
     - A lost packet's duration is unknown, so later packets can shift.
     - high
     - Fixed. Every packet of a flow has L payload words, the flow starts at a registered time and first sequence number, and a packet of another length is dropped and counted.
     - bench ``loss`` (a lost packet between played ones, a packet of the wrong length)
   * - S3
     - An Ethernet reset in mid-frame joins the rest of the next frame to the open packet, which then commits another flow's samples.
     - high
     - Fixed. After its reset the Ethernet edge discards input up to the next last beat, and the parser and tracker abandon an open packet.
     - bench ``resets``
   * - S4
     - A commit and the scheduler's read of one descriptor meet in one cycle. The read-ahead check has passed, and the SRAM returns undefined data.
     - high
     - Fixed. The reorder store compares the commit with the read in the same cycle, suppresses the read and takes the written descriptor.
     - pipeline model; assertion in ``fhb_reorder``
   * - S5
     - In scan capture a shifted-in value in a reset synchronizer or in a reset request bit asserts a domain reset before the capture edge.
     - medium
     - Fixed differently. The reset synchronizers' flip-flops are kept off the scan chains and the register-driven resets are masked while ``test_mode`` is 1, so memory BIST keeps its synchronized release.
     - scan shift and capture simulation on the final netlist
   * - S6
     - Undefined control words reach the radio until software writes the SRAM, and a set reset bit repeats in every hyperframe.
     - medium
     - Fixed. CONTROL bit ``cw_valid``, cleared by reset, gates every byte that the SRAM gives. Sync byte, HFN and BFN come from the framer.
     - bench ``sync``

Review at freeze
================

This review read the repository at the freeze, and each finding was then shown by a run or a test. The changes it caused are the only RTL changes after the freeze, and the specification records them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 36

   * - finding
     - what was found
     - change
     - shown by
   * - F1
     - The sign-off configuration listed nine groups of registers as retimed, although synthesis moved none of them. Synthesis named the bits of unpacked arrays by element and bit, and the register comparison with the RTL paired none of them, so the next state of the registers they feed rested on random runs.
     - Synthesis reads the arrays bit by bit across the whole array and keeps every register under the name of a flattened elaboration of the RTL, which the flow writes ahead of synthesis. The retimed list is removed.
     - The rtl check without the retimed list: on the earlier netlist 220 of 6,895 registers differed and 939 RTL registers had no partner (412 s); on the new netlist every register pairs and every point is proved (67 s, ``points.txt`` empty). In the release run (run record of the whole sign-off, "Release run") the rtl check proves 8,113 of 8,113 registers' next states, clocks and resets with no ``[[retimed]]`` entry.
   * - F2
     - Only the start word of a descriptor was read. Length, sequence number, valid bit and the whole arrival time in descriptor SRAM 1 were written and never read.
     - The scheduler checks the valid bit, sequence number, length and reserved bits of every committed descriptor it reads, plays a failing packet as zeros, counts DESC_ERRORS and sets ALARM bit 4. The arrival time feeds FLOW_MARGIN, the least arrival margin of each flow since its last read.
     - Bench run ``descriptors`` (a stuck bit in every field of both halves, and FLOW_MARGIN against the model); ``map`` and ``sync`` read FLOW_MARGIN of all flows, ``sync`` across the wrap of the arrival time.
   * - F3
     - ``REORDER_SLOTS`` = 16 left half of both descriptor SRAMs unused, and the cell counts at 16 and 32 slots differ by less than synthesis settings move a count.
     - ``REORDER_SLOTS`` = 32, the planned value.
     - Bench runs at 32 slots, among them a window of 32 packets. The window check with its bitmap update closes in one cycle: +1.48 ns placed at the slow corner with scan flops, derates and uncertainty (``u_reorder.release_flow_q[1]`` to ``u_seq_window.ev_duplicate_q``, placed run at 05c6510), and in the release run's routed sign-off the worst path into the check, ``u_parser.hdr_seq_q[0]`` to ``u_seq_window.check_accept_q``, is the worst setup path of the chip at +0.836 ns, while the bitmap registers ``u_seq_window.bitmap_q`` keep +1.6 ns or more. 36,830 standard cells after synthesis (specification, Sizing).
   * - F4
     - Two pending rows were not open items: the limits' cell count is a ceiling that the design meets, and the sdc check holds the board load on outputs.
     - Both rows are removed. The specification states the planned size from the design's own figures: 36,830 cells after synthesis and 46,260 placed in the release run, 730 of them spare cells, fill and decap aside.
     - Pending list; specification, Sizing; ``size`` passes in the release run (33,091 logic cells, buffers and ties aside, against a ceiling of 93,000).
   * - F5
     - The top-layer row called the routing check faulty, although the check documents that it counts ports.
     - The row now says that the check cannot tell the chip's terminals on the bond pads' TopMetal2 from signal wiring. The terminals stay where packaging and LVS need them, and the own signal-layer check stands in.
     - Pending list; own check ``check-signal_layers`` (0 of 2,734,143 wire shapes and vias above TopMetal1 in the release run); the item was tried again in the release run and is still open.
   * - F6
     - The sign-off's IR figure is taken at the average power of the whole workload run, set-up and idle spans included, where the requirement names 1.25 times the peak.
     - The peak span of the workload run is found and its power taken on the final netlist; the static drop of each rail is solved at 1.25 times that power, and each rail's map is drawn.
     - ``make ir-peak`` on the release run's database; run record "IR drop at the peak". The pictures are ``doc/images/ir_VDD.png`` and ``doc/images/ir_VSS.png``, with 100 um tile tables beside them.
   * - F7
     - A surviving mutant (``release_flow`` compared with f - 1 instead of f in the logic of ``base_q``) had no reason.
     - None in the design. The mutant makes flow 1's base, extent count and bitmap clear follow the releases of flow 0. Every earlier run started flow 1 a little after flow 0 at the same rate, so flow 1's window never lagged its playout by a whole window. ``wrap`` now starts flow 1 about five packets before flow 0, and ``descriptors`` plays flow 1 with flow 0 disabled.
     - Verification, Mutants: on a copy of the RTL with the mutant, ``wrap`` first differs at basic frame 1914 (HFN 7, BF 122). The mutants check of the release run catches 26 of 30 and 18 of 20, every survivor with its reason in the verification document.

Review of release 1.0
=====================

This review read the repository after release 1.0 and made four findings, each of which had to leave release 1.0's database and figures as they are. A change after the release, the dropping of frames one beat short, came with it, and its failing test showed that no change was needed (last row).

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 36

   * - finding
     - what was found
     - change
     - shown by
   * - G1
     - The Integration manual's open items still said that the specification had no Pinout section, that ``make handoff`` failed at the pinout check and that every figure was from the earlier layout, while the release run held the pinout to the specification's Pinout and remade the views.
     - Both items are removed.
     - Run record of the hand-off views: the release run's ``make handoff`` ends with ``build/flow/handoff/pinout.csv matches the specification``.
   * - G2
     - The floorplan check's utilization window, which takes a placed utilization more than 5 points under 53% as a fault while the cell region leaves part of the core, had not been seen to fail on a bad input.
     - A case of its own in ``make check-cases``.
     - Case ``floorplan_utilization``: ``FAIL cell region utilization 41.3 %, more than 5 points below the planned 53 % with a region below the core's top``, on the release run's flow build (sign-off manual, own checks).
   * - G3
     - The tools' notes say that the flow names its tools only in the tools folder, but the flow's make include ran the register list's elaboration by the tool's name.
     - The command stands in the tools include, and the flow runs it from there.
     - The register list written through the tools include equals the release build's, 8,114 registers.
   * - G4
     - The comparison of the place-and-route tool's IR solver with the sign-off's had been made on the earlier layout only, though the IR maps for packaging come from that solver.
     - The compare solve at the sign-off's own instance powers was run on the release layout.
     - Run record "Peak power and static IR drop", section Against the sign-off: 3.925 mV against 4.22 mV on VDD (7.1% under) and 3.447 mV against 2.91 mV on VSS (18.5% over).
   * - —
     - The Integration manual's known limits said that a frame ending two bytes short of its announced length was not detected, and a change was to drop such frames.
     - None in the design: the failing test of the change passed on release 1.0. The known limit is replaced by the frame one byte short, which the pins cannot show.
     - Bench run ``short`` (Verification, Short frames; run record Short frames): it passes on release 1.0's RTL and routed netlist, and fails on a parser that keeps such frames and on an RMA unit that carries out such a write.

Review of the clock gating plan
-------------------------------

The plan of release 1.1 (Clock gating) was reviewed against the requirements before its RTL was merged. The cases worked through it were a configuration write during playout, a counter at its saturation, an RMA read of a counter in the cycle that it counts, a flow disabled in mid-packet, scan shift and capture through gated banks, memory BIST and a reset with the gates closed. The first four hold under the plan, because every enable and every new value comes from the same registered signals as the hold multiplexer's select did, so a register loads on the same edge as in release 1.0. The findings below were fixed in the plan or the flow, or are left open with their reason.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 30 26

   * - finding
     - failing case
     - severity
     - fix
     - shown by
   * - C1
     - A 512x32 bank is read on one or two of every 32 cycles, so its wrapper's read-data register counts as a seldom-loading bank. With ``bist_en`` as its enable, the last March reads (words 510 and 511) land after ``bist_en`` has fallen, the compare sees the older word, and a coupling fault that only the final read shows passes BIST.
     - high
     - A wrapper's read-data register loads on a macro read in the cycle before, from either port and from BIST (``read_done_q`` in the two-port and ``read_q`` in the one-port wrappers). ``bist_en`` gates only the BIST address and pattern registers.
     - Bench run ``mbist`` on the RTL and the routed netlist (sign-off gatesim). From release 1.2 the run also forces faults into each macro kind, among them words 510 and 511 of a bank (J2 below).
   * - C2
     - The proofs of each netlist against its own RTL cannot find an enable that misses a load condition, and the bench does not reach counter saturation or a clear in the cycle of an increment. An enable registered one cycle early with a plain +1 would wrap a counter at 0xFFFE with events on two consecutive cycles, and no bench run would see it.
     - medium
     - Release 1.0's synthesized netlist, rebuilt from its commit, is proved equal to this revision's register by register, with each clock gate read as its flip-flops' enable (``make equivalence-release``, in ``make test``).
     - Run record "Proof against release 1.0": 24,809 points equal; the RMA counter gates without the clearing write fail it at the 144 counter bits (case ``equivalence_release``).
   * - C3
     - The plan let a bank's multiplexer select among the new values only. ALARM holds the slip bit while a map overrun clocks the bank, so bit 0, with no active condition of its own, would take a stale write value and the alarm would be lost. FLOW_MARGIN and CONTROL have the same form.
     - medium
     - A register whose own conditions are all inactive on a gated edge keeps its value through its multiplexer, or the bank is split by condition (plan, Banks).
     - The proof of C2, which compares every such register's next state.
   * - C4
     - The flow built each gated net as a tree of its own with no lead at the gate, and release 1.0's gated FIFO words landed about 0.6 ns after the ungated registers, which already breaks the plan's 0.3 ns spread with a few hundred gates.
     - medium
     - Each gate is placed at its bank's centre, its subtree is built first, and the domain's tree then taps the gate's clock pin early by the subtree's delay. The routed repair buffers a gate whose bank lands more than 0.05 ns early.
     - Run record "Clock trees with gated banks" and ``make clock-spread`` on the routed layout.
   * - C5
     - The slow enables are shallow decodes with high fanout, and the gate's clock pin leads its bank by up to about 0.6 ns. The RMA register decode that had +0.318 ns on an earlier release 1.0 layout would end near zero as a gate enable.
     - medium
     - Enables are judged by the sign-off's clock gating checks at every corner, and the routed repair treats them like any other endpoint.
     - Sign-off slack check on the routed layout, every mode and corner.
   * - C6
     - The plan quoted the router's peak-span count, while the 38.7 mW target is judged on the sign-off's count, whose groups differ (flip-flops 30.2 mW against 17.9 mW, pads 6.7 mW against 17.6 mW). Savings projected from the first would be about 2.3 times too low.
     - low
     - The power analysis takes the sign-off's per-instance powers for the target and gives both counts side by side.
     - Run record "Power analysis".
   * - C7
     - A lockstep run of both releases in one elaboration needs renamed modules, and the ``sync`` run starts both copies from different random states, so their pins differ whatever the gates do.
     - low
     - The lockstep run is dropped in favour of the proof of C2.
     - As C2.
   * - C8
     - The scan shift simulation compares only the bits shifted through a chain, never the bits unloaded after a capture, so a capture through a closed gate is not checked, and enables fed by flip-flops off the chains are not controlled in capture.
     - low
     - Checked. The own scan capture simulation loads random patterns, takes one capture edge and compares every flip-flop with the RTL's next state, through open and closed gates. The only flip-flops off the chains are the reset synchronizer stages, which a shift with ``rst_n`` high leaves at 1, so no enable depends on an uncontrolled flop.
     - ``make scan-capture`` on the final netlist (run record "Scan capture through gated register banks").

Review of release 1.1
---------------------

Release 1.1 met its power goal and its clock spread, and its release run ended with two items open besides the top-layer item: the mutant check caught 23 of 30 mutants by the bench of ``tb/`` alone, which binds at a release, against a bar of 26, and the cell region took the whole core at 51.2% where the requirements fix it at RTL freeze for 53% against the south row. The findings below were closed in release 1.2, whose RTL is release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 32

   * - finding
     - failing case
     - fix
     - shown by
   * - J1
     - Seven mutants survived the bench of ``tb/``. Clock gating left the SRAM address and data registers holding the last access, so a spurious strobe repeats it and no pin shows it (7 and 21). A write enable never reset writes once at the first edge from a random start (0). The short-frame runs that catch 12 belonged to a patched copy of the bench that does not count at a release.
     - The short-frame runs and a short frame cut by a core reset are phases of four bench runs. The bench's own SRAM models wrap the kit's core models and post every strobe, and the bench holds each one to the accesses that its model expects (Verification manual, SRAM pin checker). The ``resets`` run checks the first K28.5 after ``rst_n`` to the cycle. No test can exist for 18, 25 and 27, for the reasons in the Verification manual.
     - Mutant runs of the release 1.1 mutant build with the new bench: 0, 7, 12 and 21 caught, every run passing with no mutant; the sign-off's mutant check on release 1.2 (README, Release 1.2).
   * - J2
     - Memory BIST had no run with a fault in a macro (C1 above).
     - The ``mbist`` run repeats BIST six times after its fault-free pass, each with one fault that the bench's SRAM model puts on one word of one macro, one of each kind, and two on words 510 and 511 of a bank from their fifth read on, which only the last March element sees.
     - Bench run ``mbist`` on the RTL and the netlists. BIST reports every fault, but for a fault that only the last element sees ``status[1]`` rises 4 and 5 cycles after ``status[0]``. The specification and the test manual now have the tester read ``status[1]`` eight or more cycles after ``status[0]``, and the bench accepts it up to 16 cycles after. Moving ``status[0]`` behind the last compare is left to an ECO of its own.
   * - J3
     - No short-frame run cut a frame with a core reset.
     - Phase ``short_core_reset`` of the ``race`` run: a short frame sent whole right behind a CONTROL write with ``core_reset`` and one held inside its header across the reset. Neither is counted, the reads behind them are answered and the flows play again after a new sync. A frame that ends inside a core reset cannot be sent at the interface's rate, and that case is not run.
     - ``make short-frame`` on the RTL and on the routed netlist (run record Short frames).
   * - J4
     - The scan shift simulation never compared bits unloaded after a capture (C8 above).
     - ``make scan-capture`` loads the chains, captures once with ``scan_en`` low through open and closed gates, unloads and compares every flip-flop with the RTL's next state from the loaded state.
     - Run record Scan capture through gated register banks; cases ``scan_capture_closed``, ``scan_capture_open`` and ``scan_capture_order``.
   * - J5
     - The cell region took the whole core, and the floorplan manual counted its 53% after detailed placement while the README and the own check counted routed cells.
     - One basis, the routed standard cells over the region's free rows, in the specification and the floorplan manual. The region keeps 255 rows for 53.0%, the six rows above it take decap, and the utilization check holds 52.5% to 53.5%. On the new placement the routed repair also delays the leaf nets that lie too far ahead of their domain's latest register, to keep the clock spreads.
     - Floorplan manual, Cell region height; own checks of the release 1.2 run.

Review of ECO 2
---------------

The ECO plan (ECO manual, ECO 2), the specification's Release 1.3 section and the patches were reviewed with the requirements by reviewers who had no part in them, one for the BIST change and one for the ``frame_sync`` change that the ECO's own testbench runs added. They worked a fault at word 511 seen only by the last March element, a fault at word 0, the fault-free run, a new ``bist_start`` edge at done and up to six cycles either side, ``test_mode`` falling and a reset while the last compares drain, scan shift entered with done high, and ``frame_sync`` edges at every cycle of a basic frame, singly and in pairs. Those cases showed no fault in the patched RTL or in the spare mapping, whose seven and three cells equal the patched RTL over all their input combinations. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 32

   * - finding
     - failing case
     - fix
     - shown by
   * - K1
     - With both patches, the ``mbist`` run failed on a ``frame_sync`` probe ("no K28.5 followed a frame_sync edge") after its BIST passes had all passed. Release 1.2's RTL fails the same way once its testbench is delayed by the same 40 cycles. A synchronized edge on ``cycle_q`` = 31 sets ``sync_after_q``, and the same cycle's move of ``sync_after_q`` into ``sync_this_q`` clears it, so the edge is lost. A radio frame is a multiple of 32 cycles, so an edge derived from the same reference can be lost every time.
     - Second change of ECO 2: such an edge goes straight into ``sync_this_q`` and takes the boundary after the next, like every edge after the read cycle. The testbench patch adds a ``sync`` phase with one edge on each of the 32 cycles of a basic frame.
     - Bench runs ``mbist`` and ``sync`` on the patched RTL and the ECO netlist; case ``eco_bench_sync`` (release 1.2's RTL fails at the edge of phase 21).
   * - K2
     - ``[frozen]`` ``layers`` named Metal1 to Metal4, which the check holds unchanged, and every pin that the ECO moves is on Metal1, so no layout of the plan could pass.
     - ``layers`` names the metal and via layers that the ECO's wires do not use (Via4 to TopMetal2), and ``base_layers`` holds the rest. The script keeps the wires of every net that only gains a pin, so long nets keep their upper layers.
     - ``frozen`` of the ECO level's sign-off; ``make compare-masks`` lists Metal1 to Metal4 and Via1 to Via3 as the only layers that differ.
   * - K3
     - The test manual gave release 1.2's timing, done at the 5,124th edge and fail up to five cycles later. A tester program that strobes at edges 5,124 to 5,128 rejects a good release 1.3 part. Its text also said that no run injects a memory fault.
     - Test manual, Memory BIST from release 1.3: done at the 5,129th edge and both pins final on that edge. The stale sentence names the fault passes of release 1.2.
     - Bench run ``mbist``, which now requires exactly 5,129 cycles (K6).
   * - K4
     - The spare cells and their tie nets are dont-touch, so the first reconnection stops with an ODB error.
     - The script lifts dont-touch from each cell whose pin it moves and from the net that the pin leaves.
     - The ECO stage's log.
   * - K5
     - The plan counted five inputs and eight signal nets, where the function has six inputs and the change gives 12 nets of release 1.2 new pins and makes 10 new nets. A script that routed only the listed nets would leave opens, and the bound on rerouted nets left less room than stated.
     - The ECO manual gives the counts, the script routes every net whose pins change, and the ``nets_rerouted`` goal is 24: the plan's 22 nets and two neighbours.
     - ``goals`` and ``routing`` of the ECO level's sign-off.
   * - K6
     - The testbench accepted any BIST length from 5,000 to 5,250 cycles, so a done that rose later than the specification says passed.
     - The patched ``run_bist`` requires exactly 5,129 cycles.
     - Bench run ``mbist``, and every run that calls ``run_bist``.
   * - K7
     - In every reachable state ``done_q & ~compare_q`` equals the patched ``done``, because the last element reads on every cycle and the compare stage is busy until the last read has passed it. One spare MUX2 would do, with three nets.
     - No fix. The patched RTL keeps the whole pipeline in its condition, so that the rule does not rest on the last element reading on every cycle. One spare group serves it, and ``bus_read_q``, whose fanout the reviewer feared, drives four pins in the ECO's layout against the limit of eight.
     - ``electrical`` (fanout) of the ECO level's sign-off.
   * - K8
     - The plan ran no scan shift or scan capture on the ECO netlist, and scan capture compared with the frozen RTL by default, which would report a false difference.
     - ``make eco2-checks`` runs scan shift, scan capture and the reset state on the ECO netlist, with the patched RTL as the capture's reference.
     - Own checks of the ECO level.
   * - K9
     - The ECO's make targets had no recipes, and a failing-bench target that took any failure could pass on K1 alone.
     - Recipes for each target, and one bad-input case for each fault, each with its own line.
     - Cases ``eco_bench_bist`` and ``eco_bench_sync``.
   * - K10
     - "32 to 63 cycles after the pin" cannot hold for an asynchronous pin: an edge that reaches the first synchronizer stage one cycle late moves from phase 3 to phase 4, and BF 0 from 32 to 64 cycles after the pin. In time after the pin edge the window is 31 to 64 cycles, in every release.
     - The Release 1.3 sections count the window from the cycle in which the synchronizer's first stage takes the edge, and the integration manual gives the 31 to 64 cycles in time. The release 1.2 text stays, with this finding as its correction.
     - Follows from the cycle count. The testbench drives the pin with no delay and cannot show it.
   * - K11
     - The failing-bench target passed the sign-off's exit status through, so it could not tell whether the new ``sync`` phase caught release 1.2.
     - As K9: the two cases require their own lines.
     - Cases ``eco_bench_bist`` and ``eco_bench_sync``.

Review of the derivative gilmer_fhb_deep
----------------------------------------

The architecture's section for ``gilmer_fhb_deep`` was reviewed by reading, against the requirements and release 1.3's design, before the derivative's sources were written. The review found the four faults below. Its own sums of the macro area, the stack height, the read budget, the SRAM hold, the BIST length, the spare share and the IR margin agreed with the plan. The derivative's figures are those of its first full pass (run record "Derivative gilmer_fhb_deep, first full pass").

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The derivative's sizes put into ``rtl/`` and ``tb/`` change the generated net names that ECO 2's connection table names, so the ECO script stops. A BIST length taken from a parameter makes ECO 2's testbench patch fail to apply, and the patched testbench's 5,129-cycle check fails on a 1,024-word run (10,249 cycles). The last-element fault words 510 and 511 fall inside an element at 1,024 words.
     - high
     - ``rtl/``, ``tb/`` and ``eco/`` stay as released. The derivative is a patch set in ``deep/`` that make applies to a copy after ECO 2's patches (README, Derivative gilmer_fhb_deep). The testbench patch moves the BIST length to 10,249 cycles and the last-element fault words to 1,022 and 1,023.
     - The first pass rebuilt release 1.2's final DEF (SHA-256 ``609e9ecf...``) and ECO 2's (``82f0831f...``) in the same clone as the derivative, equal to release 1.3's release run. The derivative's bench run ``mbist`` requires 10,249 cycles and fail with done for faults at bank 0 word 0, bank 2 word 1,022 and bank 7 word 1,023; the same run on a copy whose BIST stops at word 511 fails with 5,129 cycles and 5,120 accesses a bank (``make check-cases``, case ``deep_bench_bist``; verification manual, Derivative gilmer_fhb_deep).
   * - D2
     - A release 1.3 part whose host runs the derivative's configuration accepts FLOW_RING base 4,096 with a good response, drops bit 12 and lays flow 4's ring over flow 0's. Both flows play each other's samples and no alarm rises.
     - medium
     - The derivative's ID reads 0x46480101, and CAPABILITY (0x001C) gives its pool size and slot count. A FLOW_RING or FLOW_LENGTH write that puts a ring beyond the pool fails (interface document, Derivative gilmer_fhb_deep). The integration manual's bring-up reads ID and CAPABILITY before any FLOW_RING write.
     - The derivative's bench run ``registers,capability`` reads ID and CAPABILITY, finds CAPABILITY read-only, and has FLOW_RING writes with a base of 8,192 or more, or with a ring one word past the pool, refused, while a ring that ends on the pool's last word is taken. Release 1.3's own bench run ``registers`` reads ID 0x46480001 and finds 0x001C unmapped (the read fails). Release 1.3 refuses K above 32 but has no field for a base above 4,095 and no pool check, so the D2 case stays possible on a release 1.3 part; only the bring-up rule guards it, and release 1.3 is not changed.
   * - D3
     - A two-cycle bank read, the plan's fallback, cannot serve a flow whose ring lies in one bank: the rebuilder's chunk walk issues a read every cycle with no stall, inside a one-cycle pointer loop, and the data return three cycles later into fixed stages.
     - medium
     - No two-cycle read. The read register stays at the macro's ``B_DOUT`` and the read closes on the SRAM clock lead of 0.7 ns, as in ``gilmer_fhb``.
     - ``make deep-read-path``: at placement (ideal clocks, slow corner, OCV and uncertainty in) +0.463 ns with the lead and −0.237 ns without it, and +0.182 ns after the clock tree (propagated clocks), so the read closed at the first placement and the read pipeline was not redesigned. The routed sign-off's worst read path is in the run record.
   * - D4
     - Requirement 5's pad-limited die of about 2.4:1 cannot hold the derivative: at 1.70 mm the core holds 3.34 mm2 and the derivative needs about 4.37 mm2. A taller die also moves the north, east and west pad centres that packaging uses.
     - medium
     - A core-limited die of 4,100 x 2,040 um, derived in the floorplan manual (Derivative gilmer_fhb_deep) and stated as the derivative's departure in the README and the integration manual. Every pad keeps its side and order, the south row its positions and the north row its x positions. The derivative has its own pinout table, ``doc/pinout_deep.csv``. Cavity and bond lengths are not checked, since the project has no package data.
     - The derivative's floorplan check (85 pads on their sides in order, die from the settings) and its hand-off, which writes ``doc/pinout_deep.csv`` and checks it against the specification's Pinout, both passed: the hand-off in the first full pass at 9cf450d, the floorplan check (die 4,100 x 2,040 um, 43, 34, 4 and 4 pads in the pinout's order, rows A, B and C with their pins as planned, channel 200.53 um) in the record run at 9a4d2d8, on the detailed placement of the flow build whose routed DEF is the first full pass's. The outline's derivation is in the floorplan manual, Derivative gilmer_fhb_deep.
