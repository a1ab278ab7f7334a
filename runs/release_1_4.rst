===========
Release 1.4
===========

Release 1.4 mends three faults of release 1.3 and of the derivative, each seen at the pins (specification, Release 1.4), and lays both parts out anew from the mended sources. Release 1.3 was release 1.2's layout with a metal-only ECO on spare groups. The mends need new registers in the tracker and new connections across the core, more than the spare groups of one tile hold, so the base part gets a new layout from release 1.3's RTL with the patches in ``release14/``, by release 1.2's flow and floorplan, and the derivative takes the same patches before its own. ECO 2's script and spare table (``eco/eco2.tcl``, ``eco/spare_connections.txt``) stay in the tree for release 1.3, and run at its tag ``v1.3`` (commit 818aa77), outside ``make signoff`` and the landing test.

Faults and mends
================

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - a frame with the error flag counted in LATE or DUPLICATE, or in RMA_DROPPED, as well as in RX_ERRORED
     - the tracker's verdict at the header (``ev_late_q``, ``ev_duplicate_q`` in ``fhb_seq_window``) and the RMA unit's room and busy drop (``room_drop_q`` in ``fhb_rma``) were counted before the frame's last word brought its error flag
     - the verdict is held to the frame's end (``verdict_late_q``, ``verdict_duplicate_q``, cleared by an Ethernet reset that cuts the frame), and the RMA unit counts its drop flag at the request's end; both count only a frame without the error flag
   * - a flow with K = 1 played zeros for every packet after its first
     - with K = 1 the window is the base alone, so packet s + 1 is accepted only once s is released, at the planning in which, or one basic frame before which, it is read ahead
     - FLOW_RING refuses K below 2, like K = 0
   * - ALARM bit 3 and ``status[1]`` rose again after an Ethernet or core reset that followed an ingress overflow
     - the overflow toggle's source was reset with the Ethernet domain, its core side (``u_overflow_sync``, ``overflow_toggle_seen_q``) with ``rst_n`` alone, so clearing the source looked like one more toggle
     - the core side is reset with ``ingress_core_rst_n``, the Ethernet domain's reset as the core sees it. The other crossings carry levels or Gray-coded FIFO pointers whose sides share a reset source

Each fault has a check of the testbench that fails on release 1.3's RTL (verification manual, Release 1.4). From the simulator, with release 1.4's bench and model on release 1.3's RTL, and the same lines on the derivative's sources without the mends:

.. code-block:: text

   loss:      ERROR at cycle 293312: an errored copy of flow 0 packet 3, committed and past its read-ahead: LATE rose by 1, expected 0
   registers: ERROR at cycle 49545: a read with the error flag right behind a 32-byte read: RMA_DROPPED rose by 1, expected 0
   registers: ERROR at cycle 16365: a FLOW_RING write of 1 extents to flow 6 was accepted, expected a failure
   mbist:     ERROR at cycle 169440: status[1] rose 187 core cycles after the Ethernet reset was requested, with ALARM cleared before it and no alarm due

The first mutant check on the new sources (``make release14-function``, 704 s) passed its bars but kept control mutant 107 of ``fhb_rma``, which holds a request's drop flag at 0. A read ends on the word that the room check reads, so reads showed no difference, and a write dropped at its header was carried out at its end. The ``registers`` run gained a write right behind a 32-byte read, which a copy of the RTL with that change fails (``a write right behind a 32-byte read was answered``).

Layout of the new sources
=========================

The first flow run on the new sources with release 1.2's settings met timing (sign-off's slack check +0.456 ns setup, +0.064 ns hold) and the utilization band (53.14%), but not the clock spreads.

.. code-block:: text

   clock_spread: core_clk    7352 registers 2.945 to 3.555 ns, mean 3.098 ns, spread 0.610 ns
   FAIL core_clk spreads 0.610 ns, at most 0.300
   FAIL cpri_clk spreads 0.048 ns, at most 0.011

The routed repair's log named the cause of the first: before its spread pass the latest ``core_clk`` register was ``u_core.u_rma.length_q[3]`` at 3.861 ns, 0.42 ns after the latest ungated register, so the pass delayed 7,331 registers towards it. That bank holds one flow's nine FLOW_LENGTH bits, which the placer put on both sides of bank row B, 300 um apart; its subtree ran from the gate 240 um south and back north through ``sg13g2_buf_2`` and ``sg13g2_buf_4`` on 0.16 pF, 0.9 ns from the gate's clock pin to the registers. The CPRI domain lay in three groups 700 um apart: the crossing's read side in the north band, the output registers by the pads and the reset synchronizer between them. Release 1.2's placement had put all 53 registers west of ``u_map_ram`` by chance.

Development runs in ``build/release14`` (base) and ``build/deep`` (derivative), spreads from ``make clock-spread`` on the final database, slack from ``signoff run --only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``core_clk``, ``eth_rx_clk``, ``cpri_clk`` spread (ns)
     - sign-off slack and electrical
   * - base 1
     - release 1.2's settings
     - 0.610, 0.089, 0.048
     - +0.456 / +0.064, clean
   * - base 2
     - late banks' subtrees sized up
     - 0.303, 0.089, 0.048
     - not run
   * - base 3
     - and the CPRI box of the derivative, 320 x 45 um under the pads' centre below ``u_map_ram``
     - 0.280, 0.133, 0.016
     - not run
   * - base 4
     - the box at 160 x 121 um beside ``u_map_ram`` (x = 2,585 um), and a sizing step kept only where it helps
     - 0.403, 0.096, 0.003
     - not run
   * - base 5
     - a bank still late takes its gate's clock one level up the tree
     - 0.313, 0.097, 0.003
     - not run
   * - base 6
     - a second round on the rerouted design
     - 0.228, 0.097, 0.003
     - +0.333 / +0.068, slew 2.672 ns on nine clock gates' SCE pins, limit 2.507
   * - base 8 to 10
     - repair buffers and inverters on ``scan_en``'s tree sized up in the second round
     - 0.223, 0.097, 0.003
     - +0.333 / +0.068, clean
   * - derivative, sizing only
     - late banks sized
     - 0.369, 0.099, 0.004
     - not run
   * - derivative, as base 6
     - late banks, moved pins and leads in two rounds
     - 0.298, 0.099, 0.004
     - +0.095 / -0.048 (``u_bank_3`` ``B_ADDR``, 15 endpoints)
   * - derivative, leads in round 1
     - as base 10, SRAM leads brought in the first round only
     - 0.302, 0.099, 0.004
     - +0.092 / -0.005 (3 endpoints)
   * - derivative, one round
     - release 1.3's derivative settings
     - 0.373, 0.099, 0.004
     - +0.370 / +0.090, slew 1.216 ns on ``u_map_ram`` ``A_DIN[35]``
   * - derivative, two rounds
     - second round without late banks
     - 0.321, 0.099, 0.004
     - +0.370 / +0.100, clean

On the derivative the late banks were brought forward too (``u_parser`` flow lookup 4.023 to 3.728 ns), but ``u_bank_3``'s clock, already behind a lead buffer of the first round, came out 0.14 ns later on the rerouted design, and its address pins missed hold at sign-off by up to 0.048 ns, which the flow's own extraction read as +0.097 ns. The derivative therefore runs the second round without late banks: sign-off's slack and electrical checks pass, and ``core_clk`` spreads 0.321 ns against 0.3. That is a miss of the derivative's own clock-spread check after three attempts, each with its cause above, and it stays listed with this figure.

Release run
===========

The release run cloned commit fa6148e into an empty folder beside the locked limits, with an empty build folder (``/var/cache`` on the build machine) and an empty ``HOME``, and ran:

.. code-block:: text

   make release14-final release14-gds THREADS=8, beside make deep-final deep-gds DEEP_THREADS=7    21:03:03 to 21:18:23
   make -j2 signoff THREADS=6 DEEP_THREADS=6 SIGNOFF_FLAGS=--record                              21:18:23 to 22:49:43
   make release14-/deep- layout_image, handoff, scan-table, ir-peak (2 threads, beside it)        21:18:23 to 21:24:05
   make release14-check-cases, make deep-check-cases (4 threads each, after it)                   22:49:43 to 22:57 (24 of 24 and 22 of 22 cases failed as they should, 426 s and 271 s)

Both routed DEFs came out byte for byte those of the development builds: ``c2f3a8e5dd02b69d19fe6aad2838a399c58dcfb3f318d011d96beb2c3f907b89`` (base) and ``9e9707c48abc028181d258410d6bb3a1906f0ee759d7c8a463def969e44d7a1d`` (derivative). A landing check dry run (``.ci/run`` in a clean clone of fa6148e, empty ``HOME``) ran beside the flows and passed in 1,268 s. Release 1.2's final DEF, rebuilt in the development folder by the flow of fa6148e, still has ``609e9ecf...``.

The base part's DRC failed one rule, the Metal5 density of one window:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2494 s
           fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (3200.00, 800.00) in gilmer_fhb

The derivative had met the same rule only with its Metal5 gap fill aligned to each gap (``--align each``, floorplan manual, Metal5 fill), which release 1.2's layout had not needed. Commit 92f7299 gives the base part the same setting. It changes only the merged GDS: in a second clean clone at 92f7299 the flow rebuilt the same routed DEF (``c2f3a8e5...``), the new GDS has ``fcaefa6d...``, and ``signoff run signoff/gilmer_fhb_release14.toml --only drc -j 4`` on it gave ``PASS  drc          3 of 3 items passed, 1218 s``.

Verdicts of ``make signoff`` (``build/signoff/release14`` and ``build/signoff/deep``, with ``--record``):

.. code-block:: text

   SIGNOFF FAIL gilmer_fhb_release14 (not signed off): 27 passed; failed: drc; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN gilmer_fhb_deep (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

``routing`` is open on the top-layer item of both levels, their 'tool:' rows of ``signoff/pending``, as in every release. The recorded rows of both levels are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - base part
     - derivative
   * - worst setup and hold slack
     - +0.333 / +0.068 ns
     - +0.370 / +0.100 ns
   * - power on the workload (typical corner)
     - 22.87 mW
     - 24.08 mW
   * - static drop at the workload's power (sign-off)
     - 0.162% (1.94 mV)
     - 0.181% (2.17 mV)
   * - peak span and drop at 1.25 times it (``make ...-ir-peak``)
     - 33.70 mW (16.10 mW core grid); 0.238% VDD, 0.215% VSS
     - 34.91 mW (17.31 mW core grid); 0.271% VDD, 0.238% VSS
   * - mutants, coverage
     - 27 of 30, 20 of 20; 98.92% lines, 96.90% branches
     - 29 of 30, 19 of 20; 98.93% lines, 97.21% branches
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - cells at synthesis, routed cells (fill and decap aside)
     - 30,910; 41,988 on 865,233 um2
     - 33,574; 48,186 on 934,186 um2
   * - utilization, spares, decap
     - 53.32%, 73 of 73 tiles (1.03%), 84.9%
     - 53.35%, 86 of 86 tiles (1.12%), 82.1%
   * - clock spreads ``core_clk``, ``eth_rx_clk``, ``cpri_clk``
     - 0.223, 0.097, 0.003 ns
     - 0.321 (fails the 0.3 ns bar), 0.099, 0.004 ns

The base level's mutant survivors are 20 (``u_eth_sync.stage1_q`` never reset), 25 (``stage_addr_q`` never reset) and 27 (the FLOW_MARGIN read's ``!engine_write_q`` stuck at 1), the kinds that release 1.3 listed under other numbers. The derivative's are 20 and control survivor 101, the mutation of ``deep/mutant_100.patch``. Own checks: every one passed on the base part; on the derivative the clock spread failed on ``core_clk`` alone. ``signoff run --release`` was not run on either level.

``make release14-check-cases`` saw all 24 of the base level's own checks fail on their bad inputs, the four cases of release 1.4's bench among them, each with its line on release 1.3's RTL (62 to 74 s each). ``make deep-check-cases`` saw all 22 of the derivative's fail.
