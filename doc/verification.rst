============
Verification
============

gilmer-fhb is verified at its pins by one self-checking testbench, ``gilmer_fhb_tb`` in ``tb/gilmer_fhb_tb.sv``, against the reference model in ``model/fhb_model_pkg.sv``. The testbench instantiates the chip once, as ``dut``, with the kit's pad models and its own SRAM models (SRAM pin checker below), and never looks inside it. Every run is named by its ``+test`` plusarg and ends with ``BENCH PASS`` or ``BENCH FAIL``. The runs are listed in the ``bench`` section of ``design.json``, which the sign-off bench, mutant and gate-level checks read. A fault in the descriptor SRAMs cannot be made at the pins, so the fault cases of ``descriptors`` come from a separate harness that is built in only by its own make targets (Fault harness below).

Testbench
=========

The pins sit in the interface ``fhb_bench_pins``, and the whole testbench is the class ``fhb_bench``, which reaches them through a virtual interface. Keeping the tests in class methods lets Verilator compile each task once, instead of inlining every task into one process, and a build takes about half a minute.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source in the testbench
   * - ``core_clk``
     - ``+period_ns`` (8.138 ns)
     - free-running
   * - ``eth_rx_clk``
     - 16.0 ns, first edge at 3.3 ns
     - free-running, faster only during the ingress burst of ``workload``
   * - ``cpri_clk``
     - exactly two ``core_clk`` periods
     - toggled 0.3 of a core period after each ``core_clk`` edge, so the two keep a fixed, unknown phase

A slip is made by holding ``cpri_clk`` for some half periods or by adding extra half periods, which moves the FIFO level by one word for every two half periods.

The Ethernet driver sends queued frames at the pins, one beat a cycle, with the gaps, error beats and held beats that a test asks for. RMA requests wait until the previous one is answered unless a test sends them back to back. The return monitor collects each response frame and compares it byte for byte with the response that the register model expects. The CPRI monitor finds K28.5, labels every basic frame with its BF, HFN and BFN, and checks the control word and the IQ field of every basic frame. It also counts radio frames, so the basic-frame number that the model works with keeps rising when HFN wraps from 149 to 0. A chip reset, a CPRI reset or re-centring, and a ``frame_sync`` edge are announced to the monitor, which then waits for the restart that the specification gives.

The CPRI and return monitors, the check of ``scan_out`` and the watchdog are called from always blocks of the testbench module on their clock edges, and a long wait sleeps between ``core_clk`` edges and counts only its last few. Verilator runs an edge that a class process waits for several times slower than either, so this cuts the CPU time of every run without changing a line of its output. While ``sync`` waits for the hyperframe wrap, the Ethernet driver sleeps too, because nothing is queued.

Logic that a pin feeds combinationally is left stale in Verilator when a class writes the pin through the virtual interface. ``test_mode`` and ``scan_en`` therefore reach the chip through copies that the testbench module takes on the falling edge of ``core_clk``. Before this, the scan bypass of the reset synchronizers never engaged in Verilator, and the ``rst_n`` pulse of the ``mbist`` run went through the synchronizers as in functional mode. The other inputs feed flip-flops, or asynchronous resets in the case of ``rst_n``, and these see every change.

Each run starts the same way: ``rst_n`` low for 24 core cycles, one filler frame (the first frame after an Ethernet-domain reset is discarded), a read of ID, and the counters cleared. Runs that check IQ data then find the framer's playout match from the pins. A ``frame_sync`` edge starts BF 0 at the first basic-frame boundary at least 32 core cycles after the edge reaches the pin, so a search over the phase of the edge finds the phase at which the K28.5 moves by one basic frame, and with it the core cycle of every match. The watchdog counts from the start of each test, so ``resets`` can run the slips and the domain resets one after the other, each after its own chip reset.

Fault harness
-------------

``tb/fhb_desc_faults.sv`` is bound into the testbench module and forces the read data of both descriptor SRAM wrappers (``u_core.u_reorder.u_desc_0`` and ``u_desc_1``) to their registered macro output with chosen bits held at 0 or 1. The class sets the masks in the pins interface, and the harness copies them on the falling edge of ``core_clk`` for the same reason as the mode pins. With both masks at 0 the read data pass unchanged.

The harness is not among the bench files of ``design.json``. The sign-off's design check refuses a bench that reaches inside the design (a trial with the force in the bench failed with ``bench/inside: 1 places where the bench reaches inside the design``), and the gate-level check runs the same bench on flattened netlists, which have no such hierarchy. The top-level Makefile does not include ``tb/desc_faults.mk``, which holds the two targets that build it in:

.. code-block:: text

   make -f Makefile -f tb/desc_faults.mk desc-faults        # Verilator
   make -f Makefile -f tb/desc_faults.mk desc-faults-sim    # the simulator, through bench-sim

Verilator cannot take the kit's bidirectional pad models, so ``desc-faults`` uses the functional pads of ``tb/fhb_pad_models.sv``. The ``descriptors`` run finds the harness by a flag that the harness sets, runs the fault cases only then, and fails at once when ``+desc_faults`` asks for them and the harness is missing (seen on the bench without the harness: ``the fault cases were asked for, but the fault harness is not built in``).

SRAM pin checker
----------------

The four macros are simulated by ``tb/fhb_sram_models.sv``, whose modules carry the kit's macro names and ports. Each one instantiates the kit's core model (``SRAM_1P_behavioral_bm_bist`` or ``SRAM_2P_behavioral_bm_bist``) with the widths of the kit's functional wrapper, so storage and read timing stay the kit's. Beside the core, every port posts each strobe after the BIST multiplexer (time, unit, port, functional or BIST, address, data, mask) into the package ``fhb_sram_watch_pkg``. The unit is taken from the instance path, so the RTL's ``u_core.u_reorder.u_bank_3.u_macro`` and a netlist's escaped name give the same bank. The sign-off compiles the file as the model of each ``[[macro]]`` entry, ahead of the bench, and ``SIM_MODELS`` of ``tools/`` does the same for the make targets. The package is the only link between the models and the class, because the bench may not reach inside ``dut``.

The testbench stamps each strobe with ``rst_n`` and ``test_mode`` through the package and checks every one on the next ``core_clk`` edge:

.. list-table::
   :header-rows: 1

   * - memory
     - a strobe fails when
   * - every SRAM
     - it comes while ``rst_n`` is low, or it is a BIST strobe outside test mode
   * - banks 0 to 7
     - a write is no payload word of a frame sent since the last reset that has not yet been written (or its first half alone, for a frame cut after that beat), or lands at another pool word than the model gives (ring base + e(s)·L + word) for a frame of a known session
   * - descriptor SRAMs
     - a write finds no IQ frame sent since the last reset to account for it
   * - control-word and map SRAMs
     - a write finds no RMA write word into the control words or the map since the last reset to account for it

A chip reset and the response to a CONTROL write with ``core_reset`` start a new epoch, which clears every expectation, so a write before the first request after a reset fails too. Reads are held only to the reset and mode rules. Verilator applies an asynchronous reset only on an edge of its net, so from a random start a domain whose reset net starts low keeps its start state up to the first ``core_clk`` edge. A read or BIST strobe at that edge shows this, and the strobes of that one edge are then passed over with a note. A write there with no such strobe still fails.

The checker catches three mutants of the release 1.1 mutant run that change nothing at the chip's pins, with the RTL's assertions off as in the sign-off's mutant check:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 0
     - ``u_bank_2.a_men_q`` never reset: one write at the first edge from an all-ones or random start
     - ``workload`` and ``mbist`` from all ones (``bank 2 port A write of word 511 at 4.069 ns while rst_n is low``)
   * - 7
     - a bank write request in every cycle of an Ethernet-domain reset, which repeats the held write
     - ``resets`` (``bank 0 port A write of word 3 ...: data 7b6bffee is no payload word of a frame sent since reset that has not been written``)
   * - 21
     - ``u_bank_1.a_men_q`` stuck at 1: the held write in every cycle
     - ``workload`` (``bank 1 port A write of word 0 at 4.069 ns while rst_n is low``)

Mutant 0 passes from the zero start of the plain runs, where the register starts at 0 anyway.

BIST fault passes
-----------------

After its fault-free BIST, ``mbist`` runs BIST six more times, each with one fault that the model applies to the read data of one word (``fhb_sram_watch_pkg::set_fault``). A fault can act from the n-th read of its word on, and from the fifth read it is seen only by the last March element (up r0). Each pass expects ``status[0]`` and then ``status[1]`` within 16 cycles, checks that BIST read the word, and clears the fault.

.. list-table::
   :header-rows: 1

   * - macro
     - unit, word, bit
     - fault
     - ``status[1]``
   * - 1P 256x16
     - ``u_cw_ram``, 37, 5
     - stuck at 1
     - with done
   * - 1P 256x64
     - ``u_map_ram``, 200, 63
     - stuck at 0
     - with done
   * - 2P 256x32
     - ``u_desc_1``, 255, 17
     - flipped
     - with done
   * - 2P 512x32
     - ``u_bank_5``, 300, 0
     - stuck at 1
     - with done
   * - 2P 512x32
     - ``u_bank_2``, 510, 31
     - flipped from the fifth read
     - 4 cycles after done
   * - 2P 512x32
     - ``u_bank_7``, 511, 8
     - flipped from the fifth read
     - 5 cycles after done

The last two are the fault of the Design review, section Review of the clock gating plan, that only the final reads show, for which a fault run had not been made. They pass, and they show that ``status[1]`` for the final reads rises up to 5 cycles after ``status[0]``, because ``done`` is set with the last read while its compare still passes the wrapper's read-data register and the compare registers. ``status[1]`` is therefore final 5 cycles after ``status[0]`` rises, which the specification does not state. The passes add about 31,000 core cycles to ``mbist``.

Reference model
===============

The register model holds every register and both framer memories as software sees them. It decides the outcome of each request (range, length, alignment, read-only, a flow-table write while the flow is enabled, a FLOW_LENGTH below 8, a FLOW_RING with K below 2 or above ``REORDER_SLOTS``, a map write that is not exactly one entry, a width from 1 to 7, a width sum above 240) and builds the expected response. Contents that are undefined after power-up or BIST are masked.

The playout model follows every flow from its FLOW_START, FLOW_LENGTH, FLOW_RING and the container map, so it knows the basic frame that holds every stream bit. For each copy of a packet it decides the tracker's verdict at the header (late, duplicate or accepted) and at the commit (in time or late), from the releases and read-aheads that have certainly or possibly happened. Pin-to-core latencies are not known exactly, so each event is given a window:

.. list-table::
   :header-rows: 1

   * - window
     - core cycles
   * - pin beat to the parser (header or last word)
     - 2 to 64
   * - read of the map and control word before a match
     - 64
   * - release after the match of a packet's last basic frame
     - up to 64

A header whose verdict depends on where in its window it fell fails the run, so every test places its frames clear of these windows. A commit that falls inside the basic frame of its own read-ahead may play or not. The model then accepts either the packet's data or zeros for it and counts it as committed or late according to what played, so the COMMITTED and LATE counters still check it. Every other IQ bit is compared exactly. A flow that is disabled, not yet started or has no valid map contributes zeros, and while MAP_VALID is clear the whole IQ field must be zero.

A test can mark what the read-ahead of a packet will find in the descriptor store. A descriptor that fails the check plays as zeros and counts in COMMITTED and DESC_ERRORS. A start word that points at another extent plays that extent's packet.

The arrival margin of a committed packet is given a window from the same latencies. Its read falls in cycle 20 + n of the basic frame before the packet's first one, counted from that basic frame's match, where n is the number of lower flows that read ahead in the same basic frame (specification, Descriptors). The commit follows the packet's last beat at the pins by 2 to 64 cycles, so the window is 62 cycles wide.

Checks in every run
===================

- Every word at the CPRI pins: K flags only on the K28.5 of Z.0.0 and never on byte 1, K28.5 exactly every 256 basic frames (8,192 core cycles), HFN and BFN bytes consistent from frame to frame, control words equal to the model (zero bytes until CW_VALID), IQ fields bit for bit once the run has found the match.
- Every response: addresses swapped, tag kept, fields, response code, data, padding to 60 bytes, and ``ret_valid`` high through the frame. A request that is never answered fails the run unless the test allows it to be dropped.
- Counters, DESC_ERRORS included, read back and compared with the model and with the frames sent.
- ``scan_out`` is 0 in functional mode, the CPRI output is idle and ``ret_valid`` low in reset.
- The assertions in the RTL (no write into a full FIFO, no read and write of one descriptor or bank address in one cycle, read-ahead at least two cycles before the match, commits only into clear bitmap bits, no control word and IQ word in one cycle, no gap inside a response).
- A watchdog on core cycles in every run.

Runs
====

All twelve runs together take 31.2 s of CPU time in Verilator 5.046 (see Results), against the 40 s that the sign-off allows, and the sign-off takes at most twelve runs. About half of it is ``sync``, which waits 150 hyperframes for the wrap of the hyperframe count. The slips and the domain resets share one run, ``resets``, which leaves room for ``descriptors``.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - stimulus
     - checks beyond those of every run
   * - ``workload``
     - Eight flows (six eCPRI, two IEEE 1914.3, odd flows VLAN-tagged), 600-byte payloads (L = 150, K = 3), 30 bits each in every basic frame, so the rebuilder fills all 240 IQ bits of every frame. Six packets per flow, arriving in the order 0, 2, 1, 3, 4, 5, back to back at line rate. The fifth group of eight frames arrives with no gaps at one word every three core cycles.
     - All 48 packets commit and play, none is late or dropped, ALARM stays 0 (no ingress overflow). Prints the three figures.
   * - ``jumbo``
     - Two flows of 1,492-byte payloads (L = 373): eCPRI with K = 3 in the order 0, 2, 1, 3, 4, 5, and IEEE 1914.3 with K = 2 in order, 120 bits each.
     - Every packet plays, counters.
   * - ``loss``
     - Four flows, L = 16, K = 4. Flow 0: a packet 8 bytes short and a packet 12 bytes long, neither sent again, and a late packet. Flow 1: an error flag on the last beat, an over-long packet, a truncated packet and Ethernet padding, each followed by a good copy. Flow 2: a duplicate, a packet beyond the window, a swap, and a copy of a committed packet after its read-ahead. Flow 3: commits well before, inside and after the basic frame of the read-ahead. Ten frames that the parser must drop for EtherType, message type, revision, key, length, short body and subType. A set-up write to an enabled flow, and a flow restarted after it was disabled. Then the phases ``short`` and ``reopen``.
     - Lost and short packets play zeros in their own time and the packets after them keep theirs. The good copy plays after each bad one. The copy after the read-ahead counts as late, not as a duplicate. RX_DROPPED, RX_ERRORED, LATE, DUPLICATE and COMMITTED. FLOW_STATE while playing.
   * - ``map``
     - 38 fixed map entries and 218 random ones, with eight flows (L = 32, K = 6). The fixed entries start a container at every bit offset of a 32-bit lane and cross every lane boundary, and include widths of 240 for the first and the last flow and a sum of exactly 240. Eight live entry writes during traffic. Refused writes: half an entry at either word, twelve bytes, sixteen bytes, sums of 281 and 241, widths of 7 and 1. After two hyperframes, BIST with the map still marked valid, then MAP_VALID cleared. Then the phase ``stale_descriptor``.
     - Every container bit for bit, refused writes answered with failure and leaving the entry as it was, zero IQ while MAP_VALID is clear. FLOW_MARGIN of every flow after the traffic, against the least of its packets' windows.
   * - ``rma_flood``
     - Four flows of 600-byte payloads while 32-byte RMA reads are sent with no pacing.
     - No IQ bit lost or wrong, no ingress overflow, every unanswered request counted in RMA_DROPPED, and some requests answered and some dropped.
   * - ``wrap``
     - Flow 0, eCPRI with K = 32 (the whole window): its first 32 packets arrive in reverse order before it starts, so the first to arrive is the last of the window, then the packet one past the window, then shuffled blocks of eight. Flow 1, IEEE 1914.3 with K = 5, which does not divide 256, with pairs swapped, started 78 basic frames before flow 0. Each flow plays 264 to 272 packets of L = 8 from sequence numbers 250 and 255, 16 bits a basic frame.
     - Every packet plays its own samples across two wraps. The packet past the window counts as late, and its later copy plays. FLOW_STATE of flow 0 before it starts (not playing, base 250) and of both flows at the end, counters.
   * - ``resets``
     - First the slips: random control words with CW_VALID, a stall of two words, then a stall of six words, then a gain of six words, then a CPRI reset by CONTROL with ``cpri_clk`` stopped from 32 core cycles after the request's last beat for 3,000 core cycles. Then, after a chip reset, four flows in traffic: a CPRI reset, then an Ethernet reset requested by RMA while a frame of flow 0 is half sent, released while a frame of flow 1 is in progress, with an RMA read right behind it. Then a core reset with a 32-byte read answer in flight and a frame spanning the release, a read right after it, and the flows started again after a new ``frame_sync``.
     - The two-word stall raises nothing. Each larger move sets the slip alarm and ``status[1]``, counts in CPRI_SLIPS, and restarts the output with K28.5 at the next hyperframe with the same match-to-pin latency as before. The alarm clears on write. While ``cpri_clk`` is stopped, CONTROL bit 1 and STATUS bit 2 read 1 and STATUS bit 1 reads 0. Once it runs, the bit clears and the output restarts at a basic-frame boundary with no slip. Each reset bit clears by itself. The reset requests are answered. The output restarts at a basic frame after the CPRI reset and the flows keep playing. Neither cut packet is committed and both play zeros. The first access after each reset is answered with the right data. Registers keep their values across the core reset. The first K28.5 after the release of ``rst_n`` lies exactly two core cycles, the core's reset synchronizer, past the basic-frame grid of the pin latency that ``sync_sweep`` measures (Reset releases, below).
   * - ``mbist``
     - ``test_mode`` = 1, ``scan_en`` = 0, a ``bist_start`` pulse. Then a chip reset, a ``bist_start`` pulse in functional mode, and two flows set up and fed without writing the map. Last, ``rst_n`` asserted with ``test_mode`` and ``scan_en`` both 1, and both mode pins returned to 0 four cycles before ``rst_n`` is released.
     - ``status`` reads 00 before and 01 after BIST, which takes 5,000 to 5,250 cycles. Control words zero until CW_VALID. ``bist_start`` is ignored in functional mode. The eight packets commit, the flows play, and the IQ field stays zero because MAP_VALID is clear. After this reset every domain starts afresh: ID, counters at 0, flow registers at their reset values, ``status`` 00, and no request is answered a second time from words left in the ingress FIFO.
   * - ``sync``
     - Started with every register and memory bit random (``+verilator+rand+reset+2``). Free-running framer, random control words, the first ``frame_sync`` edge, three edges off the radio-frame boundary, the alarm enable. Then MAP_VALID set over the map as power-up left it. Last, more edges until BFN is 3 modulo 4, a new map in which flow 3 has 16 + 8·(BF mod 8) bits and flow 5 has 8, one eCPRI flow (L = 32, K = 6, 24 packets) that starts 300 basic frames before the natural wrap of the hyperframe count, 150 hyperframes after the last edge, and flow 5 (L = 8, K = 4), whose first packet arrives twelve hyperframes before it starts, 8 basic frames after the wrap.
     - Every control word byte from the SRAM is 0 until CW_VALID, even with random SRAM contents. No lock without an edge, BFN 0 and lock after the first edge, realignment with BFN + 1 and the sync alarm after the others, ``status`` bits against ALARM_ENABLE, and TIME against the output. When one of map entries 0 to 7 (read back first) sums to more than 240 bits, the map alarm and ``status[1]`` are set. At the wrap, HFN 149 has 256 basic frames and is followed by HFN 0 with BFN + 1, at the K28.5, at Z.64, Z.128 and Z.192 and in TIME, and every IQ bit of the flow plays in its own basic frame on both sides of the wrap. The arrival time counts hyperframes over four radio frames, so flow 5's margin passes that count's wrap from 599 to 0, and FLOW_MARGIN of both flows must lie in the model's window.
   * - ``registers``
     - Every register through RMA: reset values, unmapped addresses, lengths of 0, 2, 6, 36 and 64 bytes, misaligned and out-of-range addresses, read-only registers, reserved bits, FLOW_RING with K of 0, 1, 33 and 127 (refused) and 2 and 32 (taken), refused FLOW_LENGTH values, the kind bit of every flow, control-word blocks, map entries, VLAN-tagged reads and a tagged 32-byte write, malformed requests, back-to-back requests.
     - Every response, the alarm clear and enable, malformed requests dropped without answer, back-to-back requests dropped and counted. ALARM_ENABLE reads 0x1F, DESC_ERRORS 0 and FLOW_MARGIN of every flow 0x007FFFFF after reset. A write to FLOW_MARGIN fails and leaves it at 0x007FFFFF, and a write clears DESC_ERRORS.
   * - ``race``
     - One flow (L = 8, K = 32). Each of 72 frames is held on its last beat until a chosen cycle, from 40 cycles before to 31 cycles after the start of the basic frame in which its descriptor is read ahead, one cycle further for each frame.
     - Every packet either plays its data or plays zeros and is counted late, and the outcome switches exactly once along the sweep. FLOW_MARGIN after the sweep holds a least margin of 0 to 2 cycles, because the last beats step by one core cycle and reach the pins on ``eth_rx_clk`` edges two core cycles apart.
   * - ``descriptors``
     - Flows 1 to 7 (eCPRI, L = 8, K = 8, 8 bits a basic frame, so one packet every 32 basic frames) start together, so their reads ahead share basic frames, and flow 0 stays disabled. Flow 1: twelve packets whose last beats are held until 96 to 503 cycles before their read-ahead basic frame starts, in steps of 37 cycles, so the commits fall on twelve phases of a basic frame, each margin read at once, then four packets with no read between them and a refused write to FLOW_MARGIN. Flows 2 to 7: one packet each. With the fault harness built in, 28 more packets of flow 1 and the stuck bits of the table below.
     - Each margin has its measured bit and lies in the model's window. The commit lag that each margin implies, from the packet's last beat at the pins to its commit, is the same for all packets of all seven flows within 3 cycles, so flow f reads f − 1 cycles after flow 1. A second read gives 0x007FFFFF, and after the four packets the register holds the least of their margins, which the refused write leaves in place. FLOW_STATE of flow 1, DESC_ERRORS 0 and ALARM 0 at the end.

Short frames
------------

The short-frame scenarios are phases of four runs of ``design.json``, each after the run's own test and its own chip reset: ``short`` in ``loss``, ``short_overflow`` in ``mbist``, ``short_reset`` in ``registers`` and ``short_core_reset`` in ``race``. Each phase starts with ``bring_up``, which resets the chip, the register and playout models and the bench's queues, and clears the counters and their marks, so no phase inherits a frame, a flow or a count from the test before it. The same four also run alone by their own ``+test`` names, which ``make short-frame`` runs from ``tb/`` in the simulator on the RTL (``SHORT_RTL_DIR``) or on a netlist (``SHORT_DESIGN_FILES``), in the test that every landing runs. Because they belong to the bench of ``tb/``, the sign-off's checks count them at a release too, and the sign-off configuration no longer names an extra bench.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - stimulus
     - checks beyond those of every run
   * - ``short``
     - Two flows, L = 16, K = 4: flow 0 eCPRI without a VLAN tag, flow 1 IEEE 1914.3 with one. Each copy that is short ends two bytes (one beat) before its FLOW_LENGTH words and carries other samples than the good copy. Flow 0: short copies of packets 3 and 7, each with the good copy next, and of packet 5 with none. Flow 1: the same with packets 4 and 6, and a frame of one beat ahead of packet 5. Then an RMA write of 32 bytes to the control words whose 62-byte frame ends one beat short, between two reads of those words.
     - Each short frame and the one-beat frame are dropped and counted in RX_DROPPED (7 in all), no IQ bit of a short copy plays, the good copy that follows plays, and packets 5 of flow 0 and 6 of flow 1 play zeros (18 of 20 packets committed). The short RMA write is not answered and the control words read the same before and after it.
   * - ``short_overflow``
     - Flow 0 eCPRI with L = 11, whose short frame is 16 FIFO words, and flow 1 IEEE 1914.3 with a VLAN tag and L = 16, K = 4 for both. Each case is a burst with ``eth_rx_clk`` at 0.25 ns into an empty ingress FIFO, followed by a read of ALARM. Flow 0: a short copy of packet 2 alone, and a short copy of packet 4 with a short copy of packet 5 right behind it. Flow 1: short copies of packets 3 and 6 alone. Every packet except 6 of flow 1 then gets its good copy.
     - The short copy of packet 2 fills the FIFO with ALARM at 0 and is dropped. Packet 5's short copy, at the full FIFO, is discarded and the word that closes it counts as one frame in RX_ERRORED, with ALARM 0x08. The copies of flow 1 are cut at their 17th word and count in RX_ERRORED, with ALARM 0x08 after each. No IQ bit of a short copy plays, and packet 6 of flow 1 plays zeros: RX_DROPPED 2, RX_ERRORED 3, 19 of 20 packets committed, ALARM 0 at the end.
   * - ``short_reset``
     - The flows of ``short``. An Ethernet reset written to CONTROL while a short copy is held after its header, twice. Packet 3 of flow 0 is held at beat 20 and finishes 300 cycles after the answer to the reset write, after the release, and a short copy of packet 3 of flow 1 follows it at once. Packet 6 of flow 1 is held at beat 40 and finishes 24 cycles after the answer, inside the reset, and a short copy of packet 6 of flow 0 follows 200 cycles after the answer. Every packet then gets its good copy.
     - The cut frames are not counted. The rest of packet 3 of flow 0 is discarded and the short copy behind it is dropped and counted in RX_DROPPED. The short copy of packet 6 of flow 0 is the first frame after the release and is discarded without a count. CONTROL reads back without ``eth_reset``, every good copy after a cut copy plays (20 of 20 packets committed), RX_DROPPED is 1 and ALARM stays 0.
   * - ``short_core_reset``
     - The flows of ``short``, packets 0 to 4 played. Then a core reset written to CONTROL with the short copy of packet 5 of flow 0 sent whole right behind the write, and a second one with the short copy of packet 5 of flow 1 held at beat 12, inside its header, until 300 cycles after the write's last beat. A read of ID follows each cut frame. Last, both flows restarted after a new ``frame_sync`` and four packets each.
     - The counters are checked before and after each reset and do not move for the cut frames (the parser goes down with the core and the Ethernet edge discards the rest up to the cut frame's last beat). Each read is answered, CONTROL reads back without ``core_reset``, and the restarted flows play all 8 packets with ALARM 0.

``short`` was written as the failing test of a change that the Integration manual's known limits asked for, since they said that release 1.0 would take a frame two bytes short as whole. On the unchanged RTL of release 1.0 it passed at once, and on the release run's routed netlist too (run record Short frames), so the limit was wrong and nothing was changed. The other two runs passed at once on the same designs.

The ingress FIFO cannot fill at 62.5 MHz, because the parser reads faster than the Ethernet edge writes, so ``short_overflow`` runs ``eth_rx_clk`` 64 times faster for each burst. A written word passes two ``core_clk`` synchronizer stages before it can be read, so the first 16 words of a burst all enter an empty FIFO before the write side can see a read, and the FIFO level at each word is known. The bench waits 64 core cycles after each burst before its next request, which would otherwise overflow the still full FIFO. A core reset asserts about 26 core cycles after the last beat of its write and releases the Ethernet edge about 18 cycles later (seen with a scratch copy of the bench that printed the reset nets), so a frame sent right behind the write always spans it. A frame cannot end inside a core reset at the interface's rate, and a faster ``eth_rx_clk`` would also speed up the return stream, which carries the write's answer during the reset, so ``short_core_reset`` has no counterpart of the second case of ``short_reset``. The timing of ``short_reset`` rests on the reset asserting about 2 cycles after the answer to its write and releasing about 66 cycles later. If it moved, the counters would show it, since the short copy of packet 6 of flow 0 would then be parsed and counted.

Five bad inputs fail these runs, all in ``make check-cases``. A parser that keeps a frame ending before its FLOW_LENGTH words fails ``short``, ``short_overflow`` and ``short_reset``, and an RMA unit that carries out a write whose frame ends before its data fails ``short``. An Ethernet edge that takes the FIFO as full while one word is free fails ``short_overflow`` (``ALARM is 00000008 after a short frame that fills the ingress FIFO``), and one that leaves its reset without discarding fails ``short_reset`` (``RX_DROPPED is 3, expected 1``) and ``short_core_reset`` (``RX_DROPPED is 1, expected 0``). An Ethernet edge that never toggles its overflow flag, survivor 12 of the mutant check, fails ``short_overflow``.

Not run: a short frame that ends inside a core reset, an overflow at the interface's clock rate, which the parser's read rate rules out, and a frame one byte short, whose MAC pad byte takes the missing byte's place at the pins. The overflow alarm crosses to the core as a toggle, so two overflows within one core cycle can cancel and leave it clear. Only the fast bursts can produce that, and the runs avoid it.

Descriptor fault cases
----------------------

With the fault harness, ``descriptors`` holds one bit of a descriptor SRAM's read data over the read-ahead of one packet of flow 1, every second packet from packet 20 on, with the next packet already written. The packet after each case plays as usual and its margin is checked against the commit lag found from the first twelve packets. Flows 2 to 7 read in the same basic frames, but their packets there are not committed, so the check passes them by. A bit of an arrival-time field is chosen whose value cannot change over the commit window and is held at its other value, so the margin moves by that bit's weight in core cycles. The cycle field's value is not known at the pins, so its bit 4 is held at 1 over four commits 8 cycles apart, and the margins of those whose bit was 0 must drop by 16.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - field
     - bit held
     - the chip must
   * - start word
     - SRAM 0 bit 3 at 1, on a packet of an even extent
     - play the next packet's samples from the next extent, with no descriptor alarm and its margin measured
   * - length
     - SRAM 0 bit 12 at 1 (8 becomes 9)
     - play zeros, count 1 in DESC_ERRORS and in COMMITTED, set ALARM bit 4 alone and ``status[1]``, measure no margin (FLOW_MARGIN stays 0x007FFFFF). ``status[1]`` falls while bit 4 of ALARM_ENABLE is 0, returns with it, and falls when the alarm is cleared
   * - sequence number
     - SRAM 0 bit 21 at the other value of the packet's bit 0
     - as for length
   * - valid
     - SRAM 0 bit 31 at 0
     - as for length
   * - reserved, low half
     - SRAM 0 bit 29 at 1, and bit 30 at 1 on another packet
     - as for length
   * - reserved, high half
     - SRAM 1 bit 23 at 1, and bit 31 at 1 on another packet
     - as for length
   * - arrival cycle
     - SRAM 1 bit 4 at 1, over four packets
     - keep the margin of a packet whose bit was 1 and give 16 less for one whose bit was 0, at least one of each
   * - arrival BF
     - the highest bit of SRAM 1 bits 12:5 that is 1 over the commit window, at 0 (else the lowest that is 0, at 1)
     - move the margin by the bit's weight, 32 cycles for BF bit 0, modulo 4,915,200
   * - arrival HFN
     - a bit of SRAM 1 bits 20:13, chosen the same way
     - move the margin by the bit's weight, 8,192 cycles for HFN bit 0
   * - arrival BFN
     - a bit of SRAM 1 bits 22:21, chosen the same way
     - move the margin by the bit's weight, 1,228,800 cycles for BFN bit 0

At 05c6510 with the bench of 8d0da10 the run held BF bit 7, HFN bit 3 and BFN bit 1, each at 0, and the margins moved by 4,096, 65,536 and 2,457,600 cycles (``desc-faults``, output ``build/bench_dev/faults``). With the check taken out of a copy of the RTL at f2269be, the length case fails (``basic frame 2541 (HFN 9, BF 237): 3 IQ bits differ``, its samples played instead of zeros).

Figures
=======

The ``workload`` run prints the figures that the limits of the specification hold. The values are those of the sign-off bench check at 05c6510 (``build/bench_dev/full4``), the same as before the change to 32 slots.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
     - how the run measures it
   * - ``ingress_word_interval_cycles``
     - 2.99
     - at most 3
     - Eight frames are sent back to back with ``eth_rx_clk`` at 1.5 core periods, that is one 32-bit word every three core cycles. The figure is the time from the first to the last beat over the words sent. All eight packets must commit and play, and the ingress overflow alarm must stay clear.
   * - ``basic_frame_interval_cycles``
     - 32
     - exactly 32
     - The core cycles between two K28.5 at the pins one hyperframe apart, divided by 256. Every hyperframe of every run is held to 8,192 cycles.
   * - ``playout_latency_cycles``
     - 7
     - at most 9
     - The core cycle of the match, found from ``frame_sync`` as above, to the first IQ word of the same basic frame at the pins, less 18 cycles from the CPRI crossing to the pin. A word written into the centred FIFO has 8 words ahead of it and then passes the output register, each one ``cpri_clk`` cycle of two core cycles. The ``resets`` run checks that the match-to-pin time is the same after every re-centring.

Review rows
===========

.. list-table::
   :header-rows: 1

   * - row
     - covered by
   * - R1
     - ``workload`` (600-byte payloads), ``jumbo`` (1,492 bytes)
   * - R2
     - ``race`` (commits around the read-ahead, one cycle apart), ``loss`` (flow 3), and the descriptor assertions in every run
   * - R3
     - ``loss`` (flow 1)
   * - R4
     - ``resets``
   * - R5
     - not a bench item (floorplan)
   * - R6
     - not a bench item (placement and global route)
   * - R7
     - ``wrap``
   * - R8
     - ``map``
   * - R9
     - not a bench item (constraints)
   * - R10
     - ``rma_flood``, ``registers`` (back-to-back requests)
   * - R11
     - ``map`` (refused writes, live updates, BIST), ``mbist`` (flows after BIST without a valid map)
   * - R12
     - ``mbist``
   * - R13
     - ``workload`` (``playout_latency_cycles``)

.. list-table::
   :header-rows: 1

   * - case
     - covered by
     - result
   * - S1
     - ``workload``: eight flows of 600-byte payloads (L = 150, K = 3) in the order 0, 2, 1, 3, 4, 5
     - every packet plays, none is dropped or late
   * - S2
     - ``loss``: on flow 0, packet 3 arrives 8 bytes short and packet 8 arrives 12 bytes long, and neither is sent again
     - both are dropped and counted in RX_DROPPED, play zeros in their own time, and the packets after them play at their own times
   * - S3
     - ``resets``: the Ethernet reset takes effect while a frame of flow 0 is half sent and is released during a frame of flow 1
     - neither packet is committed, both play zeros, and the flows go on with the next packets
   * - S4
     - ``race``: the commit sweep across the read-ahead
     - the outcome switches once, between the last beat 6 and 7 cycles after the read-ahead basic frame starts. FLOW_MARGIN then reads a least margin of 0, so one commit met its own read-ahead in the same cycle and the packet played its data.
   * - S5
     - not a bench item (scan shift and capture simulation)
     -
   * - S6
     - ``sync`` (random start), ``mbist`` (after BIST)
     - every control word byte that comes from the SRAM is 0 until CW_VALID

Of the counterexamples of the protocol models, the bench covers messages 1 (``wrap``), 4 (``resets``), 5 (``loss``), pipeline 1 and 2 (``race``) and pipeline 4 (the RTL assertion ``read_ahead_in_time``).

Results
=======

All twelve runs pass in Verilator and in the team's event-driven simulator (tools/README.rst) at RTL 05c6510 with the bench of 8d0da10. The Verilator times are the CPU times that the sign-off bench check measured (checks lock, design, bench, coverage and mutants, six jobs at a time, output ``build/bench_dev/full4``), 31.2 s in all. The simulator times are wall-clock times of ``make bench-sim``, build included, one run at a time with four threads, with ``sync`` started from random two-state values in the chip, on a machine that other work kept at a load of about 6. The fault cases of ``descriptors`` pass in both (``desc-faults``: 1.9 s of CPU after the build, ``desc-faults-sim``: 14 s).

.. list-table::
   :header-rows: 1

   * - run
     - Verilator
     - event-driven simulator
   * - ``workload``
     - pass, 1.5 s
     - pass, 10 s
   * - ``jumbo``
     - pass, 1.1 s
     - pass, 10 s
   * - ``loss``
     - pass, 1.1 s
     - pass, 8 s
   * - ``map``
     - pass, 1.7 s
     - pass, 12 s
   * - ``rma_flood``
     - pass, 1.4 s
     - pass, 10 s
   * - ``wrap``
     - pass, 2.9 s
     - pass, 20 s
   * - ``resets``
     - pass, 2.2 s
     - pass, 18 s
   * - ``mbist``
     - pass, 0.8 s
     - pass, 8 s
   * - ``sync``
     - pass, 15.9 s
     - pass, 231 s
   * - ``registers``
     - pass, 0.6 s
     - pass, 7 s
   * - ``race``
     - pass, 0.9 s
     - pass, 12 s
   * - ``descriptors``
     - pass, 1.2 s
     - pass, 12 s

The same bench check measured 26.3 s before these changes (at 1cd1d9c, output ``build/bench_dev/base``), but the CPU time of one run moves by up to a factor of two with the load of the shared machine. Run back to back, six at a time, from the binaries of that check and of the bench check at 243c837 (output ``build/bench_dev/bench4``, 31.5 s there), the runs before took 28.5 s and the runs after 29.0 s, so the changes cost about half a second. ``descriptors`` adds 1.0 s, and the other differences lie within the spread of single runs.

The sign-off coverage check (checks lock, design, bench, coverage and mutants, six jobs at a time, at RTL 05c6510 with the bench of 8d0da10, output ``build/bench_dev/full4``) reaches 98.0% of the RTL's lines (1,720 of 1,755) and 96.2% of its branches (678 of 705) with the same runs, against bars of 90%. Among the branches missed, ALARM bit 4 is set only with the fault harness, which the sign-off does not build in, and a FLOW_MARGIN read in the cycle of a measurement is never met. The margin's wrapped hyperframe difference is reached in ``sync`` alone.

Three faults of earlier RTL were found by these runs and are fixed: a read request whose room check failed on its last word was answered anyway and could overflow the return FIFO (``rma_flood``, ``registers``), an underrun of the CPRI FIFO left a gap in the output with no alarm (the slips of ``resets``), and after a CPRI reset the FIFO's core side left reset before a stopped ``cpri_clk`` had released its CPRI side, so the output restarted from a full FIFO (the slips of ``resets``). No run differs from the specification at 05c6510.

Gate level
----------

The sign-off gate-level check runs every run on the synthesized netlist and on the final netlist, from three random starts and from all ones. It failed ``mbist`` on the final netlist from every start. The last segment of the run then released ``rst_n`` two ``core_clk`` cycles before it left scan shift, and those two shift edges loaded the scan chains and ``scan_in`` into the flip-flops. The RTL and the synthesized netlist have no chains, so they passed. From the log of the first random start:

.. code-block:: text

   ERROR at cycle 51676: response with RMA ID 16 matches no request: 088000104503c801022042080c07a014...
   ERROR at cycle 91675: ID reads 00000000 after a reset in scan shift

The segment now returns ``test_mode`` and ``scan_en`` to 0 while ``rst_n`` is still low, so no clock edge in shift follows the release. The ``mbist`` run was built again with the gate-level check's own build and run commands, on the netlists that the check had flattened:

.. list-table::
   :header-rows: 1

   * - netlist
     - start
     - before
     - after
   * - final
     - random seeds 1, 2 and 3, all ones
     - fail
     - pass
   * - synthesized
     - random seed 1, all ones
     - pass
     - pass

Seeds 2 and 3 were not run again on the synthesized netlist, and the whole gate-level check has not been run again since the change. It has not been run on the RTL of 32 slots and the descriptor check either, because the netlists of the sign-off flow build are still those of the earlier RTL. The runs reach the chip only at its pins, the fault harness aside, which stays out of this check, so they need no change for the netlists.

Mutants
-------

The sign-off mutant check (``build/bench_dev/full4`` above) catches 26 of the 30 mutants drawn over all modules, against a bar of 26, and 18 of the 20 drawn in control logic, against a bar of 14. The release run's mutant check at 77512d6, on the RTL with the gated FIFO words, gave the same counts with the same six survivors and the same mutant proved equivalent (run record of the whole sign-off, section Release run); coverage there was 98.006% of lines and 96.159% of branches. One more control mutant (``chunk_valid`` stuck at 1 in the logic of ``walk_last_index_q``) is proved equivalent. The draw now takes in the descriptor check and the margin. The first check after the RTL change (at f2269be with the bench of bd7f520, ``build/bench_dev/full1``) caught 26 and 17, and the second (at 05c6510 with the bench of 90a8db0, ``build/bench_dev/full2``) 25 and 18, each leaving a margin mutant that no run reached. ``map`` now reads the margin of every flow, ``descriptors`` plays seven flows, and ``sync`` carries a margin across the wrap of the arrival time, which catches both. The check at 05c6510 with the bench of 243c837 (``build/bench_dev/full3``) gave the same 26 and 18. The runs catch these among others:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - ``natural_wrap`` compares BF with 239
     - ``sync``, at the natural wrap (HFN 150 at Z.64 instead of 0)
   * - FLOW_KEY writes skip the kind bit of one flow
     - ``registers``, which writes and reads back the kind bit of every flow
   * - the RMA drop flag never sets (``rma_word_valid`` stuck at 0 in its logic)
     - ``registers``, where writes sent right behind reads are dropped at the room check. The chip carried such a write out and answered it, and RMA_DROPPED still counted it.
   * - ``release_flow`` compared with 0 instead of 1 in the logic of ``base_q``
     - ``descriptors`` and ``wrap`` (explained below)
   * - ``u_desc_1.a_din_q[11]`` stuck at 1
     - ``descriptors``. Bit 11 of the high half is bit 6 of the arrival BF, so the margin moves by 2,048 cycles. It survived while no logic read the high half.
   * - ``margin_read`` and the flow match stuck at 1 for flow 5 in the logic of ``margin_seen_q``
     - ``descriptors`` and ``map``, where FLOW_MARGIN of flow 5 reads 0x007FFFFF after its traffic
   * - bit 3 of the wrapped hyperframe difference stuck at 0
     - ``sync``, where flow 5's margin across the wrap reads 65,536 cycles short

The ``release_flow`` mutant makes flow 1's base, extent count and bitmap clear follow the releases of flow 0 instead of its own. The extent of a packet stays right, because base and extent move together, so the mutant shows only when flow 1's window lags or leads its own playout by a whole window. Every earlier run played flow 1 beside flow 0 at the same rate and started it a little after flow 0 (2 basic frames later in ``wrap``, 4 in ``map``, 8 in ``loss``, 20 in ``workload`` and 50 in ``jumbo``). Flow 1's window then opened early, the bit cleared early was that of the packet already read ahead, and no header of flow 1 met a base that had fallen behind. In ``map`` the widths differ from one basic frame to the next, but not enough for that. Now ``wrap`` starts flow 1 78 basic frames, about five packets, before flow 0, and ``descriptors`` plays flow 1 with flow 0 disabled. Flow 1's base then stays behind, its packets past the window are dropped as late, and their bits play as zeros. In ``wrap``, on a copy of the RTL at 6eabd44 with this change, the first difference was ``basic frame 1914 (HFN 7, BF 122): 7 IQ bits differ``.

The survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - why no run catches it
   * - ``u_bank_2.a_men_q`` without reset
     - all
     - The enable still follows the parser's write enable, which is 0 in reset, one edge later. The extra write can only land at the first edge of a reset. At power-up it puts undefined data into a pool that is undefined anyway, and later it repeats the last write with the same address and data.
   * - ``u_ingress_core_sync`` with ``rst_n`` stuck at 1 at the pin input of its bypass mux
     - all
     - It changes the reset of the ingress FIFO's read side only while the bypass is on. The ``mbist`` run leaves scan shift while ``rst_n`` is still low, and the synchronizer's own flip-flops then hold that reset, so the read side is reset as before. The run caught it while it released ``rst_n`` inside scan shift, but the shift edges after such a release load the scan chains into the final netlist (see Gate level).
   * - ``!engine_write_q`` stuck at 1 in the logic of ``margin_read``
     - all
     - A write would then clear FLOW_MARGIN as a read does. But FLOW_MARGIN is read-only, so every write that covers it is refused at the header and never reaches the access state, and the term never matters. The mutant is equivalent, but its proof did not finish in the time allowed. ``descriptors`` checks that a refused write leaves a measured margin in place.
   * - ``bank_write_valid_q`` set while the Ethernet reset abandons a packet
     - all
     - The address and data registers of the pool write hold during the abandon, so the extra write goes into the abandoned packet's own extent. That packet is never committed, and the next copy writes the word again before anything reads it.
   * - ``stage_load`` stuck at 1 in the logic of ``stage_offset_q``
     - control
     - The staged offset is read only by a flow's first chunk, and that chunk always comes in the cycle after a load (after the match for the first flow, after the last chunk of the flow before for the others). The extra loads are never read, so the mutant is equivalent, but its proof did not finish in the time allowed.
   * - the ``ENGINE_ACCESS`` match stuck at 1 in the logic of ``mem_addr_q`` (named by the line of ``if (word_q == words_q)``)
     - control
     - ``mem_addr_q`` is then loaded from ``addr_q`` in every engine state. The framer memories use it only while a request waits for its grant, when ``addr_q`` does not change, so every access sees the address it would have seen.

Release 1.1
===========

Release 1.1 gates most register banks (Clock gating document) and leaves the bench as it was. Three kinds of check cover the gates beyond the bench's runs.

The proof against release 1.0 (``make equivalence-release``, in ``make test``) compares release 1.0's synthesized netlist with this revision's register by register, with each gate read as the enable of its flip-flops. It covers the load conditions that no run reaches, such as counter saturation and a clear in the cycle of an increment (Not covered, below). The registers whose loads were narrowed to the cycles whose value is read are cut points of the proof, so their own next state rests on the bench alone (run record "Proof against release 1.0").

``make gate-activity`` binds a probe to every ``fhb_clock_gate`` in the ``workload`` run and counts its open cycles, and ``make bank-table`` writes the result by bank to ``runs/power_banks.csv``. Assertions in the parser and the two-port SRAM wrappers hold the bank write strobe and the macro enables to their requests (``bank_write_from_payload``, ``write_from_request``, ``read_from_request``), since the gated address and data registers keep the last access and a spurious strobe would repeat it unseen at the pins.

All twelve runs pass on the RTL of fe263b5 in the sign-off's bench check, which took 116 s of CPU for the runs against 31.2 s at release 1.0: each gated clock is an event of its own in Verilator. Coverage is 98.2% of lines (1,808 of 1,841) and 96.2% of branches (678 of 705). The mutant check catches 16 of 20 control mutants (bar 14) and 24 of 30 over all modules, under its bar of 26 (checks lock, design, bench, coverage and mutants at fe263b5, four jobs, output ``build/signoff/function``). The six survivors are these.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - why no run fails
   * - 0
     - a 512x32 wrapper's write enable never reset
     - The enable loads its request on the first edge of the reset, and the write it may make before that edge goes to a word that is written again before it is read.
   * - 7
     - the parser's bank write set on an ingress abandon
     - The bank write registers hold the last payload word, so the write repeats it. Assertion ``bank_write_from_payload`` fails in the simulator (case ``mutant_bank_write``), but the mutant check runs its mutants without assertions.
   * - 12
     - the Ethernet edge's overflow flag never toggled
     - Caught since the short-frame phases joined the bench of ``tb/``: the ``short_overflow`` phase of ``mbist`` reads ALARM 0 where 0x08 is due (Release 1.1 bench runs, below).
   * - 18
     - a reset synchronizer's bypass input held at 1
     - The bypass acts in scan shift alone (``test_mode`` and ``scan_en`` both 1), where only a low ``rst_n`` tells it from the synchronizer. The RTL has no scan chains and the specification promises no chip state after a shift, so the state that a domain reached in shift cannot be checked at the pins (Reset releases, below).
   * - 21
     - a 512x32 wrapper's write enable stuck at 1
     - The write address and data registers hold the last write, so the macro writes it again on every cycle. Assertion ``write_from_request`` fails in the simulator (case ``mutant_sram_write``).
   * - 27
     - a FLOW_MARGIN clear on writes as well as reads
     - A write that covers FLOW_MARGIN is refused at the header, because every word of a write is checked for writability before any access and FLOW_MARGIN never is, so no write reaches the access state at that address and no test can exist (Mutants, above).

These survivors were first listed as a fault of the check, on the reading that its own analysis, which sets aside a mutant that only moves a RAM's pins while they are idle, would have set aside 0, 7 and 21 had it finished. That reading was wrong. The analysis counts any change of a RAM's write strobe as a difference, and in the run below it found survivor 21 able to change the SRAM's write pins in the first frame and gave no verdict on 0 and 7 within its time (``mutants/proofs/spread21.log``, ``spread0.log`` and ``spread7.log``). A repeated write of the same word to the same address is a real change at the pins that no bench can see, and the bars allow for such survivors. ``signoff/pending`` therefore lists the item with every survivor and its reason, and not as a fault of the check.

The short-frame runs are now the sign-off's extra bench (Short frames, above), and the mutant check with it (checks design, coverage and mutants at f42b66a's configuration, four jobs, output ``build/signoff/xb``) caught survivor 12 in ``short_overflow``. In that run survivor 25, ``stage_addr_q`` of the reorder store never reset, was not proved equivalent in the proof's time as it had been in the release run of 1f4dc63, so the count stayed at 24 of 30 (80%, bar 85%), 23 of them by the bench of ``tb/`` alone. The control draw caught 16 of 20 (bar 14), as before. Coverage with the extra bench is 98.8% of lines (1,819 of 1,841) and 96.7% of branches (682 of 705), against 98.2% and 96.2% by the bench of ``tb/`` alone, which is what binds at a release. The release run at f42b66a gave the same mutant and coverage figures, with the same survivors.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - why no run fails
   * - 25
     - ``u_core.u_reorder.stage_addr_q`` never reset
     - The staged address is read only by a flow's first chunk, which always comes in the cycle after a load of the stage (as for the ``stage_load`` survivor of release 1.0, above), and before the first load ``stage_playing_q``, which is reset, blocks every pool read, so no read sees the reset value. No test can exist. Proved equivalent in one run (its set-aside proof ended ``Property proved``), undecided within the proof's time in another.

No run can catch survivors 0, 7, 18, 21, 25 or 27 at the pins. Survivor 12 is caught by the bench of ``tb/`` since the short-frame phases joined it.

Release 1.1 bench runs
----------------------

With the short-frame phases and the reset-release check in ``tb/``, every run of ``design.json`` passes in the mutant check's own build of the RTL (its Verilator command with this bench, no mutant selected), plainly and again with ``+verilator+rand+reset+1``, and mutant 12 fails ``mbist`` in both (run record Short frames, section Phases of the bench). The runs took 170 s of wall time in that build, four at a time on the shared machine, 71 s of it ``sync``, against the 40 s that the sign-off asks for. The sign-off's mutant check itself was not run again.

Reset releases
--------------

The resets run checks the release of ``rst_n`` to the cycle where a pin shows it. The framer starts its basic frames when the core's reset synchronizer releases, two ``core_clk`` edges after ``rst_n`` rises, so the first K28.5 lies exactly two cycles past the grid of basic frames and pin latency that ``sync_sweep`` measures later in the same run. On the RTL it comes 1,337 cycles after the release (41 basic frames, 2 edges and a pin latency of 23). A copy of the RTL with three-stage reset synchronizers fails it (``the first K28.5 after rst_n came 1337 cycles after its release, 3 past the basic-frame grid of pin latency 22, not 2``).

The other releases are not seen to the cycle at any pin, for these reasons.

.. list-table::
   :header-rows: 1

   * - release
     - why no pin shows its cycle
   * - CPRI domain, from ``rst_n`` or ``cpri_reset``
     - The FIFO's write side starts at a basic-frame boundary once the release has come back through a synchronizer, so the output moves only by whole basic frames.
   * - Ethernet domain, from ``rst_n`` or ``eth_reset``
     - The release shows only as the discard up to the next last beat, on ``eth_rx_clk`` edges whose phase against ``core_clk`` drifts, and the first answer on ``ret_*`` crosses the same clocks.
   * - ``core_reset``
     - It starts from the write's own crossing from ``eth_rx_clk``, so its cycle against the pins moves with that phase. The framer restart after it is checked to the basic frame.
   * - the scan bypass (survivor 18)
     - It acts in shift alone, where every clock gate is open. The RTL has no scan chains, and the specification promises no chip state after a shift.

Control survivors 95, 103, 105 and 110
--------------------------------------

The mutant check of the last function check (output ``build/signoff/function``) left four survivors in the control draw, none of them proved equivalent. Two phases now catch them, each after its run's own test and from its own chip reset: ``reopen`` in ``loss`` and ``stale_descriptor`` in ``map``. Both also run alone by these ``+test`` names.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - phase
     - first failing line
   * - 95
     - flow 1's bitmap is not cleared when the flow is disabled
     - ``reopen``
     - ``basic frame 1982 (HFN 7, BF 190): 8 IQ bits differ; first at IQ bit 1``
   * - 103
     - flow 2's word index is not reset while the flow is disabled
     - ``reopen``
     - ``basic frame 1990 (HFN 7, BF 198): 9 IQ bits differ; first at IQ bit 16``
   * - 105
     - bit 3 of DESC_ERRORS is inverted at each increment
     - ``stale_descriptor``
     - ``DESC_ERRORS is 9 after a descriptor that BIST rewrote, expected 1``
   * - 110
     - DESC_ERRORS is cleared by every register write except its own
     - ``stale_descriptor``
     - ``DESC_ERRORS is 0 after a write to ALARM, expected 1``

The earlier runs enable a disabled flow again only after its bitmap has emptied or after a core reset, so neither survivor 95 nor 103 changed a pin. ``reopen`` plays flows 1 and 2 (L = 16, K = 4, 16 bits a basic frame) and disables each in the middle of packet 2, with packets 3 to 5 committed behind it. It then enables both again on the same rings, starting from the sequence number of packet 3, and sends three new packets to each. Clearing the enable bit clears the bitmap and sets the base (interface document, Registers), so the new packets are accepted and play from their first word. A bit left set makes them duplicates and plays the old extents instead, and a word index left over starts the first packet in its middle. The phase fails if a disable falls outside packet 2.

No other run of ``design.json`` makes DESC_ERRORS count, because only a faulty descriptor store fails the check, and the fault harness stays out of these runs. BIST is the one way to change the store from the pins. ``stale_descriptor`` commits packet 0 of flow 0 while MAP_VALID is clear, so its read-ahead waits, and then runs BIST. The specification calls the SRAM contents undefined after BIST. The phase rests on March C− leaving every word at a solid background, which fails the check both as all zeros (valid bit) and as all ones (reserved bits). Once one map entry and MAP_VALID are written, DESC_ERRORS must read 1, with the descriptor alarm on ``status[1]``, FLOW_MARGIN at its reset value and COMMITTED at 1. After a write to ALARM it must still read 1, and after a write to DESC_ERRORS it must read 0. The other 255 map entries are left as BIST left them, since packet 0 is the only committed packet whatever they hold.

Every new check failed once on a scratch copy of the bench (output ``build/broken``): without the BIST, with each disable at the end of packet 2 (``flow 1 stopped between basic frames 1897 and 1898, not inside packet 2 (1864 to 1895)``), without the two clears, and without packet 0 and with a start time 4,000 basic frames later.

All twelve runs of ``design.json`` pass with the bench of d780d35 in the mutant check's own build (its Verilator command with this bench and model, no mutant selected), plainly and with ``+verilator+rand+reset+1`` (output ``build/mut/logs``). On the shared machine, at a load of about 11, ``sync`` went over the 64 s of CPU that the check gives each run. It passed without that limit, plainly in 93 s of CPU, against 88 s for the check's own binary of the earlier bench run beside it, and with ``+verilator+rand+reset+1`` in 86 s. The sign-off bench check passes at d780d35 (checks design and bench, four jobs, output ``build/signoff/bench``), its twelve runs taking 162 s of wall time, and ``make bench-run`` passes ``loss`` and ``map`` in the simulator.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles before
     - core cycles after
     - wall time before
     - wall time after
   * - ``loss``
     - 156,559
     - 227,367
     - 9.0 s
     - 12.7 s
   * - ``map``
     - 126,198
     - 145,796
     - 7.9 s
     - 8.3 s

The wall times are those of the sign-off bench check, before in the last function check and after in the check above. Most of the time that ``reopen`` adds goes to writing the whole container map, which its playout model needs.


Release 1.2
===========

Release 1.2 (commit 22c9a40) keeps the RTL of release 1.1, and its bench of ``tb/`` holds every addition above but the two phases of the control survivors, which came after it. Its release run's mutant check, on that bench alone, caught 27 of the 30 mutants drawn over all modules (bar 26) and 16 of the 20 in control logic (bar 14), with 17 and 94 proved equivalent (run record Release 1.2). The survivors over all modules are 18, 25 and 27, for which no test can exist at the pins (tables above). Survivor 25 is proved equivalent in some runs of the check and left undecided in others, so the count over all modules is 27 or 28. Coverage by the same bench is 98.9% of lines (1,821 of 1,841) and 96.9% of branches (683 of 705). Every run passes on the RTL and on the synthesized and routed netlists, from three random starts and from all ones, within ``patience = 3``. The bench check read 170 s of CPU for the twelve runs, four times the sign-off's guidance of 40 s, and about half of it is the ``sync`` run's wait for a hyperframe wrap.

With the phases ``reopen`` and ``stale_descriptor`` (commit a872412) the function check caught 27 of 30 over all modules and all 20 in control logic, the runs taking 161 s of CPU.

Release 1.3 (ECO 2)
===================

Release 1.3's testbench is release 1.2's with the patch ``eco/tb.patch``, which make applies to a copy under ``build/eco2/source`` for the ECO level's sign-off. The patch changes three things and loosens nothing.

- Each BIST fault pass of ``mbist`` requires ``status[1]`` at 1 on the cycle where ``status[0]`` rises. The 16-cycle acceptance is gone.
- ``run_bist`` requires ``status[1]`` at 0 on the cycle where ``status[0]`` rises and on each of the 64 cycles after it, and done after exactly 5,129 cycles, where it accepted 5,000 to 5,250.
- ``sync`` has a phase ``sync_every_phase`` after its phase search, with one ``frame_sync`` edge on each of the 32 cycles of a basic frame, each of which must start BF 0 32 to 63 cycles after the edge with the pin latency taken off.

On release 1.2's RTL the patched testbench fails ``mbist`` on the fault passes at words 510 and 511 and on the count, and ``sync`` at the edge of phase 21 (cases ``eco_bench_bist`` and ``eco_bench_sync``, run record ECO 2). The phase search of release 1.2's testbench probes only the phases of its binary search, so it missed the lost edge for as long as the runs before it kept the same timing.

In release 1.3's release run (commit 818aa77, run record "Release 1.3") the ECO level's mutant check, on the patched testbench alone, caught 27 of 30 mutants over all modules (one proved equivalent; survivors 18, 25 and 27, as in release 1.2) and 20 of 20 in control logic, in ``make signoff`` and in ``--release`` alike. Coverage was 98.9% of lines and 96.9% of branches, and every run passed on the patched RTL and on the synthesized and ECO netlists from three random starts and from all ones. The twelve runs took 160 s of CPU.

Release 1.4
===========

Release 1.4's testbench and model are release 1.3's with the patches ``release14/tb.patch`` and ``release14/model.patch``, which make applies after ECO 2's to a copy under ``build/release14/source`` for the level ``signoff/gilmer_fhb_release14.toml``. The model refuses a FLOW_RING with K below 2 and counts a copy with the error flag in RX_ERRORED alone, whatever its header's verdict. The bench adds five checks to existing runs, so the run count stays at twelve.

.. list-table::
   :header-rows: 1

   * - run
     - phase
     - checks
   * - ``loss``
     - ``errored_copies``, last: one flow (K = 3, L = 8, 8 bits a basic frame) gets three copies with the error flag on the last beat, of a packet committed and past its read-ahead, of one committed and not yet read ahead, and of one K ahead of the base
     - the counters are read before and after each copy, and each copy moves RX_ERRORED by 1 and no other counter. The good packets after them play.
   * - ``registers``
     - ``rma_behind``: a 32-byte read at 0x0020 with a 4-byte read at 0x0000 right behind it, no idle beat, once without and once with the error flag on one beat of the second
     - without the flag the second is unanswered and moves RMA_DROPPED alone, with it RX_ERRORED alone
   * - ``registers``
     - ``rma_write_behind``: a 4-byte write to ALARM_ENABLE, of the value it holds, right behind a 32-byte read, no idle beat
     - the write is unanswered, moves RMA_DROPPED alone, and ALARM_ENABLE keeps its value. This check was added for control mutant 107 of the mutant check on release 1.4's first sources, which keeps a request's drop flag at 0, so that a write dropped at its header was carried out at its end. Reads end on the checked word and showed no difference, and a copy of the RTL with that change fails the check (``a write right behind a 32-byte read was answered``)
   * - ``registers``
     - FLOW_RING writes of K = 1, 0, ``REORDER_SLOTS``, 2 and 1 to one flow
     - each answer code, and a read-back that shows a refused write changed nothing
   * - ``mbist``
     - ``overflow_reset``, last: one ingress overflow, ALARM read and cleared, then an Ethernet reset and a core reset by CONTROL
     - ALARM bit 3 clear after each reset, and ``status[1]`` low on every cycle from the Ethernet reset request to the end of the phase, with ALARM_ENABLE selecting the overflow

On release 1.3's RTL the patched testbench fails each of these checks (``make release14-failing-bench``, cases ``release14_bench_late``, ``release14_bench_rma``, ``release14_bench_ring`` and ``release14_bench_alarm``). The line of each, from the simulator on release 1.3's RTL:

.. list-table::
   :header-rows: 1

   * - fault
     - failing line
   * - late or duplicate header with the error flag
     - ``an errored copy of flow 0 packet 3, committed and past its read-ahead: LATE rose by 1, expected 0`` (the other two copies: DUPLICATE and LATE rose by 1)
   * - RMA drop with the error flag
     - ``a read with the error flag right behind a 32-byte read: RMA_DROPPED rose by 1, expected 0``
   * - K = 1
     - ``a FLOW_RING write of 1 extents to flow 6 was accepted, expected a failure``
   * - overflow alarm after a reset
     - ``status[1] rose 187 core cycles after the Ethernet reset was requested, with ALARM cleared before it and no alarm due``

The derivative's bench takes the same patches before its own, and fails the same four checks on the derivative's sources without release 1.4's RTL patch. Its ``capability`` phase wrote K = 1 at the pool's edges and now writes K = 2, with bases moved so that each edge case tests the same edge.

Weaknesses of these checks: the overflow phase runs the Ethernet reset first, which already returns the overflow toggle to 0, so a core reset straight after an overflow is not run alone; and the model would count a frame cut by a reset after a late header as LATE, where the chip counts it nowhere, but no run sends such a frame.

Derivative gilmer_fhb_deep
==========================

The derivative's testbench is release 1.3's with the patch ``deep/tb.patch`` (and the model's ``deep/model.patch``), which make applies after ECO 2's patches to a copy under ``build/deep/source``. Its level is ``signoff/gilmer_fhb_deep.toml``. The bench overrides no parameter: ``BANK_WORDS``, ``REORDER_SLOTS`` and the pool size come from the derivative's top through its design file, and every figure below follows them.

Changes to release 1.3's runs
-----------------------------

- The SRAM models gain the 1,024 x 32 macro, and the pin checker counts pool words as ``BANK_WORDS`` x bank + row, modulo the 8,192-word pool.
- FLOW_RING carries a 13-bit base. Every ring the runs write uses the new field, and ``wrap`` places flow 1's ring above flow 0's 8 x 64 words and starts flow 0 four basic frames later for each slot above 32.
- ``registers`` no longer expects 0x001C to be unmapped, since CAPABILITY lives there, refuses K = 65 where it refused 33, and its write with every ring bit set sets the 13 bits of the base field.
- ``workload`` fails if the burst's ingress word interval is over 3 core cycles, if basic frames do not follow every 32 core cycles, or if the playout latency is over 9 core cycles, where release 1.3's bench only printed the three figures.
- ``mbist`` requires ``status[0]`` at the 10,249th edge after ``bist_start`` and counts ten BIST accesses per word of every macro over its own depth (10,240 for a bank, 5,120 for a descriptor SRAM, 2,560 for the control-word and map SRAMs), so a macro tested above its depth or not to it fails. Its fault passes take bank 0 word 0 (stuck at 1), bank 2 word 1,022 and bank 7 word 1,023 (flipped), which only the last March element sees, beside one pass for each macro kind (test manual, Memory BIST of gilmer_fhb_deep).
- The descriptor fault harness follows the 64-bit descriptor: the length and sequence number fields move up one bit, bit 29 is no longer reserved, and the arrival-time cases take the HFN case first where the commit window crosses BF 127 to 128 and holds no BF bit (``make deep-desc-faults``).
- The return-stream monitor leaves the return pins unjudged while ``test_mode`` and ``scan_en`` are both high, where the routed netlist's output registers shift the scan chains (commit 2462e5d).
- A run may name several phases separated by commas, which run one after the other from one chip start, so the twelve runs of the sign-off carry the four new phases.

New phases
----------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - phase (run)
     - stimulus
     - checks beyond those of every run
   * - ``window`` (``wrap,window``)
     - Flow 2 with K = 64, the whole window, and its ring in the top 512 words of the pool. Its first 64 packets arrive fully shuffled before it starts; the next three windows of one 8-bit sequence wrap come in blocks of 32, reversed and shuffled in turn, each block's first packet sent as soon as its extent is free, 63 packets ahead of the base.
     - The first window is in before the flow starts, and FLOW_STATE then reads the base and not playing. All 256 packets play across the sequence wrap, FLOW_STATE, the least margin and the counters.
   * - ``pool`` (``rma_flood,pool``)
     - Two rings that fill the 8,192-word pool: flow 0 with 64 extents of 64 words from word 0, flow 1 with 16 extents of 256 words ending at word 8,191, 96 bits each in every basic frame, sent four of flow 0 to one of flow 1.
     - Every word of every bank written and read through the functional ports (taken from the SRAM models), so each bank is used above word 511, every packet plays, margins and counters.
   * - ``jumbo_ring`` (``jumbo,jumbo_ring``)
     - One flow of 1,492-byte payloads (L = 373) in the largest ring the pool holds, 21 extents ending at the pool's last word, with pairs swapped; 26 packets, so the ring wraps.
     - Every packet plays in its own time with the whole IQ field as its container, margins and counters.
   * - ``capability`` (``registers,capability``)
     - ID and CAPABILITY reads, single, two-word and 32-byte; writes to CAPABILITY; FLOW_RING and FLOW_LENGTH writes at and one word past the pool's end, bases of 8,192 and above, K of 0, 65 and 127, extents that the pool does not take, sums that a 13- or 14-bit adder would wrap into the pool, a length that pushes the ring past the last word, and one request that writes ring and length together.
     - ID 0x46480101 and CAPABILITY 0x20000040, read-only. Each write refused or taken as the pool rule says (interface document, Derivative gilmer_fhb_deep), the response code checked, the registers read back unchanged after refusals, and the other flows at their reset values.

Bad inputs and mutants
----------------------

``make check-cases`` runs the derivative's bench on a copy of its sources whose BIST stops at word 511 of every element, as release 1.3's does (case ``deep_bench_bist``). Every run that takes BIST fails: ``memory BIST took 5129 core cycles, expected 10249 for 1024-word banks``, and 5,120 accesses to each bank against 10,240 (``make case-deep_bench_bist`` in the clone of the sign-off at commit 2067096, 54 s).

The derivative's sign-off at commit 9a4d2d8 (record run of the run record "Derivative gilmer_fhb_deep, first full pass", ``signoff run signoff/gilmer_fhb_deep.toml --record``) read these figures of its bench:

- Mutants: 28 of 30 caught over all modules (93.3%, bar 85%), one more proved equivalent; 19 of 20 in control logic (95%), one more proved equivalent. The survivors over all modules are release 1.2's 18 (the ingress reset synchronizer's bypass) and 25 (``stage_addr_q`` never reset), for which no test can exist at the pins (Release 1.1, above). The control survivor is 100: ``margin_seen_q[0]`` stuck at 1 in the term ``!margin_seen_q[f]`` of ``margin_least_q`` in the RMA unit. It changes nothing at the pins after a reset, which ``make deep-mutant-proof`` proves by induction (Proof of survivor 100, below). The mutant check still lists it as a survivor, because its own proof, which starts from all zeros, reached its frame limit without a verdict.
- Coverage: 98.92% of lines and 97.19% of branches.
- Bench: the twelve runs took 117 s of CPU on the RTL, against the sign-off's guidance of 40 s; the three figures are 2.99 core cycles per ingress word, a basic frame every 32 core cycles and a playout latency of 7 core cycles.
- Gate level: all 25 runs of ``gatesim`` passed on the synthesized and routed netlists from three random starts and from all ones, the ``mbist`` run at the mended return monitor among them.

Proof of survivor 100
---------------------

``make deep-mutant-proof`` compares the derivative's RMA unit (``fhb_rma`` with ``BANK_WORDS`` = 1,024 and ``REORDER_SLOTS`` = 64) with a copy to which ``deep/mutant_100.patch`` applies mutant 100, for flow 0 alone as the mutant check draws it. Both copies are made from the derivative's ``fhb_rma.sv`` under ``build/deep/source`` on every run, so ``rtl/`` and the derivative's patches stay as they are. A miter drives both copies from the same inputs and asserts in every step that every output is equal and that every register and clock-gate latch holds the same value in both, 1,629 register bits and 76 latches in each copy. The clock, the reset, ``scan_en`` and all other inputs are free, and the clock may change in any step, so asynchronous resets and the loads of gated registers are taken at whatever step they come. The kit's gating cell is read as its own model describes it, a latch that is open while the clock is low. Both copies start from all zeros with the reset held until the first clock edge, and the x constants of the RTL are read as 0 in both.

Equality of the two copies alone is not inductive. A state in which ``margin_seen_q[0]`` is 0 and ``margin_least_q[0]`` holds a margin is the same in both copies, but the next margin of flow 0 parts them, because the unit takes it and the mutant takes it only if it is smaller. No run from reset reaches such a state, so the proof also asserts this invariant in the unmutated copy:

    ``margin_seen_q[0]`` is 1, or ``margin_least_q[0]`` is ``MARGIN_NONE`` (0x7FFFFF).

The reset and a read with no measurement of flow 0 in its cycle clear ``margin_seen_q[0]`` and load ``MARGIN_NONE``. Every other load of the pair sets ``margin_seen_q[0]``. Under the invariant the mutant's forced term is redundant. While ``margin_seen_q[0]`` is 0 the least margin is 0x7FFFFF, the largest 23-bit value, so the compare alone takes every value below it, and a value of 0x7FFFFF leaves the register as it was, whether it is written or not. The equivalence therefore needs no bound on the margin, and it also holds for loads in scan shift, where ``scan_en`` opens the gate with no measurement and any value on ``margin_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - run
     - commit
     - result
   * - ``make deep-mutant-proof``, mutant 100
     - 428e1c1
     - Base case of 6 steps and induction step of 6 steps both pass: successful proof by k-induction in 182 s, the base case and the induction step in one process each
   * - the same job with the invariant's assertion taken out (development run)
     - 428e1c1
     - The induction step fails from a state with ``margin_seen_q[0]`` = 0 and ``margin_least_q[0]`` = 0x040001, where a margin of 0x240001 on flow 0 is taken by the unit and not by the mutant (22 s). No verdict.
   * - ``make case-deep_mutant_proof``, the compare of flow 0 reversed (``tests/cases/margin_compare_reversed.patch``)
     - 244a8e8
     - ``deep-mutant-proof: FAIL, counterexample 5 steps from reset``. After a first margin of 0x6FFFFF on flow 0, a load of 0x2FFFFF leaves 0x2FFFFF in the unit and 0x6FFFFF in the copy (11 s).

The base case starts from all zeros, but the induction step holds for every pair of equal states that meets the invariant, and a reset puts both copies into such a pair from any start they share. The mutant and the unit therefore agree at every output on every run that begins with ``rst_n`` low, which resets the RMA unit through the core domain's synchronizer. The integration manual counts power-up among the resets (Integration, Resets), and every run of the bench begins with one. From a start without it the two can differ: a state like the one of the development run above shows at the pins on the next FLOW_MARGIN read of flow 0, so the mutant is equivalent only for starts through a reset, and a proof from all zeros, such as the mutant check's, cannot show it equivalent. The equivalence tool's sequential comparison of the same two copies from reset paired every other register but found no relation that excludes that state and ended with no answer (exit 2) (Tools, Mutant proof).

Weaknesses of the derivative's bench
------------------------------------

- The fully shuffled window of 64 packets arrives only before its flow starts. While the flow plays, ``window`` sends half windows, reversed or shuffled, so a fault that needs 64 out-of-order packets in flight during playout is reached only through the first window.
- ``workload``'s limits judge what the bench drives: the ingress word interval is the rate of its burst, not the fastest rate the core would take, and the basic-frame interval is the mean over a hyperframe, so one short frame balanced by one long one in the same hyperframe would pass that figure (the K28.5 and BFN checks of every run still see each frame).
- A run ends at its 40th error, so in the runs of two phases a fault that gives many errors in ``wrap``, ``jumbo``, ``rma_flood`` or ``registers`` keeps the phase behind it from being judged; each phase also runs alone by its own ``+test`` name.
- ``capability`` judges each set-up write by the response code and by reading the registers back, not by playing traffic through a refused ring, so a part that answered a refusal but still moved the ring would be seen only by the read-back.
- Release 1.3's phases keep their rings inside the 4,096 words that release 1.3's pool has (``wrap`` moves flow 1's ring to word 512); only ``window``, ``pool`` and ``jumbo_ring`` place rings above word 4,095.

Not covered
===========

- The header of base + K arriving in the cycle of the release of the base (pipeline 3), a flow that loses every packet for more than 256 sequence numbers (messages 3), and a frame held open until its read-ahead has passed it (messages 6, pipeline 5). The model's header windows cannot tell these cycles apart at the pins.
- The pointer stopping at 240 over power-up or BIST leftovers in the map. ``sync`` checks the map alarm from a random start, but plays no flows, so the IQ bits of flows whose containers did not fit and their stream positions are not checked.
- Counter saturation at 0xFFFF, and a counter cleared in the cycle of an increment. Since release 1.1 the proof against release 1.0 covers both for the gated counters.
- Scan shift itself, which has its own simulation. The bench only asserts ``rst_n`` in shift mode and leaves shift before the release, so the bypass of the reset synchronizers at the release is not checked. Every clock edge in shift moves the scan chains into the flip-flops of the final netlist, and the specification promises no functional state after a shift, so a release inside shift cannot be checked at the pins.
- A ``frame_sync`` edge within one basic frame of the natural HFN wrap. Each wrap needs 150 hyperframes (1.23 million core cycles) after the last edge, and ``sync`` already spends about half the time budget of the runs on one.
- Reads of CONTROL within the 16-cycle hold of a core or CPRI reset, which RMA cannot reach in time. The CPRI case is covered by stopping ``cpri_clk``.
- A FLOW_MARGIN read in the cycle of a measurement of its flow (interface document, Where requests meet). RMA cannot place a read to the cycle.
- The descriptor check and the arrival-time fields under faults, outside the fault harness runs. The sign-off's coverage and mutant checks do not build the harness in, and there only ``stale_descriptor`` fails the check, with the descriptor that BIST leaves, so a mutant that only weakens the check of another field would survive there.
- Faults on more than one bit at once, and a fault on a descriptor that is taken from its commit in the cycle of its read, which never passes through the SRAM.
- FLOW_MARGIN at 64 slots, where no arrival time is kept. The bench runs the chip as it is built, at 32 slots.

Known weaknesses
================

- In release 1.2's testbench the BIST fault passes accept ``status[1]`` up to 16 cycles after ``status[0]``, where the test manual has the tester read it eight cycles after, so a fail flag that came between those would pass the bench. Release 1.3's testbench accepts none.
- The testbench drives ``frame_sync`` with no delay, so it cannot show that an edge which the synchronizer's first stage takes one cycle late starts BF 0 one cycle later (design review, K10).
- The SRAM pin checker holds reads only to the reset and mode rules, and descriptor, control-word and map writes only to counts. It excuses a write at the first clock edge from a random start when that edge also shows a read or BIST strobe, because Verilator applies an asynchronous reset only on an edge of its net.
- ``stale_descriptor`` reads March C−'s last element as leaving every SRAM word at one solid value, where the specification only calls the contents undefined after BIST.

- Release 1.1's scan capture is checked with four random patterns, in which 170 of the 277 gates were closed every time and 15 open every time (run record "Scan capture through gated register banks").
- The registers cut from the proof against release 1.0 (1,253 bits) rest on the bench for their own next state.

- ``playout_latency_cycles`` is measured from the pins, so it rests on two readings of the specification: the match follows from the shortest ``frame_sync`` edge-to-boundary delay of 32 cycles, and the crossing-to-pin time is the 18 cycles of a centred FIFO and the output register.
- The race sweep steps the last beat one core cycle at a time, but the crossing decides the cycle in which the parser sees it, so the single switch, the counters and the data are all that the sweep itself checks. That one commit met its own read in the same cycle shows only through FLOW_MARGIN, whose least value after the sweep is 0.
- FLOW_MARGIN is predicted to a window of 62 cycles, because the documents give the read cycle but not the latency from the last beat at the pins to the commit. ``descriptors`` narrows this by consistency: the commit lag that the margins imply is 11 or 12 cycles for every packet of flows 1 to 7 (``build/bench_dev/full4``), so a spread of 3 cycles is allowed. Before the specification gave the read cycle, the window was 94 cycles, and that gap was reported against its section Descriptors.
- ``ingress_word_interval_cycles`` is the rate the testbench drives, with ``eth_rx_clk`` faster than 62.5 MHz for that burst, and not the fastest rate the core would accept.
- The model's windows of up to 64 cycles leave packets near a decision point judged by what played, not by a fixed verdict.
- ``sync`` spends about half of the runs' CPU time waiting for the hyperframe wrap. The twelve runs measured between 31.2 and 33.1 s in the sign-off bench checks of ``build/bench_dev/full1``, ``full3``, ``bench4`` and ``full4``, as the load of the shared machine changed, so the margin to the 40 s limit depends on that load.
