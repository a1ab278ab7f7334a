===========================================
Derivative gilmer_fhb_deep, first full pass
===========================================

The first full pass of ``gilmer_fhb_deep`` ran at commit 9cf450d in a fresh clone with an empty build folder and an empty ``HOME`` (build machine, ``/var/cache``), on 22 December 2026:

.. code-block:: text

   make final gds THREADS=6                                          10:02:44 to 10:08:19   (release 1.2)
   make eco-source build/eco2/flow/synth.v eco2 eco2-gds THREADS=6   10:08:19 to 10:12:16   (ECO 2)
   make deep-final deep-gds DEEP_THREADS=8                           10:02:44 to 10:10:45   (derivative, beside them)
   signoff run signoff/gilmer_fhb_deep.toml -j 8 --out build/signoff/deep    10:12:16 to 11:13:58
   make deep-checks DEEP_THREADS=4                                   11:13:58 to 11:14:51
   make deep-handoff deep-layout_image DEEP_THREADS=4                11:14:51 to 11:15:09
   make deep-read-path READ_PATH_STAGE=detail_place, =cts; make deep-early   after them

The flow stages took minutes because the tools' own result store on the build machine still held the stages of earlier runs with the same inputs.

Release 1.2 and ECO 2 unchanged
===============================

.. code-block:: text

   609e9ecf71d98346e4b10768a5ab24b44ed85ed4a6fa31e11a416ecdad6f54d8  build/flow/final.def
   82f0831fefc15c0f9b2d3875ade2a70c3b47acaad4e07855ed00e8ff4aca0972  build/eco2/flow/eco2.def
   6a85ec2ce5894267e1fbddfd72778307ca06e1f0d3802cbcaa806a52f7b33bea  build/deep/flow/final.def

The first two are the digests of release 1.3's release run (run record "Release 1.3"), so make still builds release 1.2's database and ECO 2's byte for byte. The third is the derivative's routed DEF.

Outline and cells
=================

- Die 4,100 x 2,040 um, 8,364,000 um2 (about 2.0:1); core (355.20, 355.32) to (3,744.96, 1,682.10), 3,389.76 x 1,326.78 um, 351 rows; cell region 346 rows, 1,307.88 um (setting 1,309), up to y = 1,663.20 um, 64.45 um above row B; five rows of decap above it.
- Macros: row C ``u_desc_0`` and ``u_desc_1`` at y = 396.37 (tops 616.14), ``u_map_ram`` under ``u_bank_3``; row A 627.48 to 1,012.85 (MX, pins north); channel 200.53 um; row B 1,213.38 to 1,598.75 (R0, pins south); ``u_cw_ram`` east at (3,488.16, 1,213.38).
- Synthesis (sign-off ``size``): 33,582 cells, 30,853 of them logic, against the ceiling of 64,000 and release 1.2's 30,798; the floorplan's netlist has 33,517 standard cells and 8,478 scan flops.
- Routed: 46,852 cells, 935,806 um2 on 1,751,194 um2 of free rows, utilization 53.44% (own check, planned 52.5 to 53.5%).

Read path (design review, D3)
=============================

Bank ``B_DOUT`` to the read register, slow corner, OCV and uncertainty in (``make deep-read-path``):

.. code-block:: text

   read path detail_place, ideal clocks:
   u_core.u_reorder.u_bank_1.dout_q[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.55    7.79   -0.24 (VIOLATED)
   read path detail_place, ideal clocks with the sram clock lead of 0.7 ns:
   u_core.u_reorder.u_bank_1.dout_q[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.55    7.09    0.46 (MET)
   read path cts, propagated clocks, func mode:
   u_core.u_reorder.u_bank_5.dout_q[6]$_DFF_P_/D (sg13g2_sdfrbpq_2)   10.91   10.73    0.18 (MET)

At sign-off the worst setup path of the whole design is a bank read: ``u_bank_5.u_macro/B_DOUT[5]`` to ``u_bank_5.dout_q[5]``, +0.076 ns in func at the slow corner. The read closes on the SRAM clock lead at every stage, so the read pipeline was not redesigned. The own clock check measured the banks' leads at 0.638 to 0.922 ns; ``u_bank_5`` has the smallest.

``make deep-early`` (``signoff run --early`` on the placed DEF): SIGNOFF PARTIAL, sdc, constrained and exceptions passed, 66,587 endpoints timed.

Sign-off verdict
================

``signoff run signoff/gilmer_fhb_deep.toml -j 8 --out build/signoff/deep`` (sign-off 1.6d), every mode at the three corners:

.. code-block:: text

   PASS  design, size, structure, bench (17 of 17), crossings, equiv, placement, antenna, grid, parasitics,
         corners, electrical, slack (60 of 60), coverage, constrained, clocks, exceptions, sdc, rtl, power,
         lvs, ir, macros, drc, mutants, goals                                        26 checks
   OPEN  routing      5 of 6: top_layer: 65 nets above TopMetal1 (the ports on the bond pads' TopMetal2)
   FAIL  gatesim      23 of 24: final/test=mbist fails from seed1, seed2, seed3, ones
   ERROR record       runs/signoff.csv has no row for gilmer_fhb_deep
   SIGNOFF FAIL gilmer_fhb_deep (not signed off): 26 passed; failed: gatesim, record; open: routing;
         not applicable: lock, frozen, rebuilt, levels, faults
   figures: bench_ingress_word_interval_cycles=2.99 bench_basic_frame_interval_cycles=32
         bench_playout_latency_cycles=7 synth_cells=33582 die_area_um2=8.364e+06 cell_area_um2=9.3581e+05
         power_mw=23.279 setup_slack_ns=0.075839 hold_slack_ns=0.084027 timed_endpoints=66591

Failing items by class:

- Test bench (``gatesim``): the routed netlist's ``mbist`` run failed from all four starts with ``ret_last without ret_valid``, ``response of 1 bytes, under 60`` and ``response with RMA ID 0 matches no request`` at cycles 134,012 to 134,016. That is the phase that asserts ``rst_n`` during scan shift: for eight cycles before ``rst_n`` falls, the output registers of the return stream shift the scan chains, and the bench judged the return pins as a stream. The synthesized netlist and the RTL passed, since neither shifts there; release 1.3's bench has the same phase and passed on its own chain order. The fault is the bench's. Commit 2462e5d makes the return monitor leave the return pins unjudged while ``test_mode`` and ``scan_en`` are both high, and the simulator's run of ``mbist`` on this pass's routed netlist (random start 1) then passed. A second whole sign-off at 2462e5d, with ``--record``, was started in the same clone at 16:58 after ``make deep-final deep-gds`` had rebuilt the same routed DEF (``6a85ec2c...``). By 17:10 it had passed design, size, placement, structure, antenna, grid, crossings, bench (17 of 17, so the mended bench passes on the RTL), equiv, parasitics, electrical, corners, slack, clocks, constrained, exceptions, sdc and coverage; it was stopped with the session before ``gatesim``, ``mutants``, ``drc``, ``lvs`` and ``record`` had ended, so ``gatesim`` has not been judged again by the sign-off and the derivative has no row in ``runs/signoff.csv``.
- Record (``record``): the derivative has no row in ``runs/signoff.csv`` until a run with ``--record`` is committed.
- Routing, open (``top_layer``): the 65 signal terminals on the bond pads' TopMetal2, the same item as release 1.3's, on the pending row ``gilmer_fhb_deep:routing:top_layer`` (a 'tool:' row). The own signal-layer check found none of 2,881,771 wire shapes and vias of the 46,588 routed nets above TopMetal1.

Mutants (sign-off ``mutants``): survivors 18 (reset synchronizer bypass) and 25 (``stage_addr_q`` never reset) over all modules, and 100 in control logic (``margin_seen_q[0]`` stuck at 1 in ``!margin_seen_q[f]`` of ``margin_least_q``). 18 and 25 are release 1.2's survivors. 100 is equivalent by reasoning, not by a proof: while a flow has seen no packet, its least margin holds 0x7FFFFF and every margin is below 4,915,200, so the forced term changes no outcome.

Own checks
==========

``make deep-checks`` on the same database (the make target fails because one check fails):

.. code-block:: text

   utilization 53.44 % (46852 cells, 935806 um2 on 1751194 um2 of free rows up to y = 1663.20 um), planned 52.5 to 53.5 %
   spares: tiles of 200.0 um with rows 86, with a whole tied-off group 86, without one 0 (1.12 % of cells)
   decap: 68395 cells, 828539 um2 in 1011044 um2 of rows left empty after detailed placement: 81.9 %, at least 70 %
   clocks check: passed
   signal_layers: 46588 routed signal and clock nets, 2881771 wire shapes and vias, 0 above TopMetal1
   gds check: passed
   scan shift: PASS, chains of 2119, 2120, 2119 and 2120 flops
   scan capture: PASS, 4 captures of seed 1, each comparing 8,494 flops with the RTL
   reset state: PASS, every output known from core cycle 400 to 9400 after rst_n rises
   clock_spread: core_clk 7717 registers, spread 0.280 ns; eth_rx_clk 724 registers, spread 0.079 ns
   FAIL cpri_clk spreads 0.042 ns, at most 0.011

The clock spread fails on ``cpri_clk``: its 53 registers lie in three groups, the CPRI crossing's read side in the north band, the output registers by the CPRI pads on the south row about 1.2 mm away, and the CPRI reset synchronizer in the channel (section Record run at 9a4d2d8, below). This is open for the derivative's closure. A placement group that kept them together met the cpri_clk bound (0.004 ns) in a development run but spread ``core_clk`` to 0.331 ns and ``eth_rx_clk`` to 0.128 ns, so it was not kept.

Congestion and layout
=====================

Global routing ended with 8 gcell edges over the adjusted capacity (``reports/congestion_repair.rpt`` of the flow build), all cleared by the detailed router, which left 0 violations and 0 antenna faults. The layout picture is ``doc/images/layout_deep.png`` (from ``make deep-layout_image``, reduced to 1,200 pixels).

.. image:: ../doc/images/layout_deep.png

Record run at 9a4d2d8
=====================

The whole pass ran again at commit 9a4d2d8 (the mended testbench of 2462e5d and the pending rows of 9a4d2d8) in a fresh clone with an empty build folder and an empty ``HOME`` on a replaced build machine, on 22 December 2026:

.. code-block:: text

   make final gds THREADS=6                                          17:53:54 to 17:59:58   (release 1.2)
   make eco-source build/eco2/flow/synth.v eco2 eco2-gds THREADS=6   17:59:58 to 18:04:16   (ECO 2)
   make deep-final deep-gds DEEP_THREADS=8                           17:53:54 to 18:02:47   (derivative, beside them)
   signoff run signoff/gilmer_fhb_deep.toml -j 12 --out build/signoff/deep --record    18:07:19 to 19:01:57
   make deep-checks DEEP_THREADS=2; make deep-floorplan-check DEEP_THREADS=2           beside the sign-off
   make deep-read-path READ_PATH_STAGE=detail_place, =cts; make deep-synth-units; make synth-units

The tools' result store again held the stages. The three final DEFs are byte for byte those of the first pass:

.. code-block:: text

   609e9ecf71d98346e4b10768a5ab24b44ed85ed4a6fa31e11a416ecdad6f54d8  build/flow/final.def
   82f0831fefc15c0f9b2d3875ade2a70c3b47acaad4e07855ed00e8ff4aca0972  build/eco2/flow/eco2.def
   6a85ec2ce5894267e1fbddfd72778307ca06e1f0d3802cbcaa806a52f7b33bea  build/deep/flow/final.def

Sign-off (1.6d), every mode at the three corners:

.. code-block:: text

   PASS  design, size, placement, structure, antenna, crossings, equiv, grid, parasitics, bench (17 of 17),
         electrical, corners, slack (60 of 60), coverage, exceptions, constrained, clocks, sdc, rtl, power,
         macros, lvs, ir, drc, mutants, goals                                        26 checks
   OPEN  routing      5 of 6: top_layer: 65 nets above TopMetal1 (bist_start on TopMetal2 at 2199.000 1935.000 um, ...)
   FAIL  gatesim      24 of 25: pending/final/test=mbist: nothing fails under the pending row
                      gilmer_fhb_deep:gatesim:final/test=mbist: remove the row
   FAIL  record       0 of 1: pending/run: nothing fails under the pending row gilmer_fhb_deep:record:run: remove the row
                      note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gilmer_fhb_deep (not signed off): 26 passed; failed: gatesim, record; open: routing;
         not applicable: lock, frozen, rebuilt, levels, faults

Both failures are the two pending rows of 9a4d2d8 with nothing left under them: every ``gatesim`` run passed, ``mbist`` on the routed netlist from all four starts among them, and ``record`` wrote the derivative's row. Commit 2067096 commits that row and removes the two pending rows. The figures equal the first pass's: setup +0.075839 ns, hold +0.084027 ns, 23.279 mW, 33,582 cells at synthesis (30,853 logic, 8,494 registers), 46,852 placed, 0 router and 0 DRC violations, IR drop 0.176% (2.112 mV), wire length 4,281,505 um. Mutants caught 28 of 30 over all modules and 19 of 20 in control logic (survivors 18, 25 and 100, as in the first pass); coverage 98.92% of lines and 97.19% of branches; the bench's runs took 117 s.

The routing check's ``top_layer`` item was run again on sign-off 1.6d, the version installed on the replaced machine, and still counts the 65 ports on the bond pads' TopMetal2, so its 'tool:' row stays.

Own checks on the same database gave the first pass's lines, the ``cpri_clk`` spread failing at 0.042 ns again. ``make deep-floorplan-check`` (on the detailed placement of this flow build) passed:

.. code-block:: text

   ok   die 4100 x 2040 um
   ok   south pads: 43 in the pinout's order
   ok   north pads: 34 in the pinout's order
   ok   east pads: 4 in the pinout's order
   ok   west pads: 4 in the pinout's order
   ok   row a: 4 macros, pins facing north
   ok   row b: 4 macros, pins facing south
   ok   row c: 3 macros, pins facing south
   ok   channel 200.53 um
   ok   signal layers Metal1-TopMetal1
   ok   cell region utilization 46.2 %
   ok   scan chains of 2119 2120 2119 2120 flops
   floorplan check: passed

Placed timing of the same build (``reports/detail_place_setup.rpt``, slow corner, ideal clocks, scan flops and clock gates in, with the flow's OCV and uncertainty): ``core_clk`` -0.24 ns, 2.9% of the 8.138 ns period and so within the 5% that the full pass needed, the bank read without the SRAM lead that the clock tree gives it; ``eth_rx_clk`` +4.29 ns, ``cpri_clk`` +4.54 ns, asynchronous +0.94 ns, path delay +3.71 ns.

``make deep-read-path`` gave the first pass's lines (-0.24 ns without and +0.46 ns with the SRAM clock lead at placement, +0.18 ns after the tree). ``make synth-units`` and ``make deep-synth-units`` counted, with every unit kept, 31,549 and 34,406 cells (synthesis's own count); the unit counts are in the specification, Planned size and RTL freeze.

The ``cpri_clk`` spread, read register by register on the final database with the routed repair's slow-corner parasitics (a script of the own clock-spread check with a line a register added, not committed): the 53 registers fall in three places. The CPRI crossing's read side with its write-pointer synchronizer and two control registers of ``u_cpri_tx`` (33 registers) sit in the north band at x = 2,771 to 2,898 um, on five ``sg13g2_buf_16`` leaves, at 1.210 to 1.213 ns. ``u_cpri_tx``'s 18 output registers (``data_q``, ``k_q``) sit near the CPRI pads, 17 of them within 120 um of the core's south edge and one at y = 748 um, on five leaves, at 1.213 to 1.233 ns, the latest on a ``sg13g2_buf_8`` leaf at (3,079.7, 434.7). The CPRI reset synchronizer's two stages sit in the channel at (3,176.6, 1,047.1) and (3,193.4, 1,047.1), each on a ``sg13g2_buf_1`` leaf of its own, at 1.192 and 1.203 ns. Without those two the spread would be 0.023 ns, still over 0.011 ns. The routed repair's spread pass (floorplan manual, Clock trees) takes no ``cpri_clk`` aim, and a buffer would move an early register by more than the spread itself, so the repair cannot mend this; the tree of the three groups, 1.3 mm apart, is what sets it.

Equivalence of the derivative's netlists with its RTL (``make deep-equivalence``, the base's proof on the derivative's folder, scan enable and test mode held at 0, three threads), in the same clone after the sign-off: the placed netlist (``EQ_STAGE=global_place``, as ``make test`` runs it) and the final routed netlist (``EQ_STAGE=final``) each was proved equivalent (the proof exited 0), in 80 s and 101 s. The sign-off's own ``equiv`` and ``rtl`` checks passed in the same run.

Sign-off at 2067096
===================

Commit 2067096 (the derivative's row in ``runs/signoff.csv``, the two pending rows removed) ran in another fresh clone with an empty build folder and an empty ``HOME``: ``make deep-final deep-gds DEEP_THREADS=8`` (19:02:15 to 19:12:03, the same routed DEF ``6a85ec2c...``), then ``signoff run signoff/gilmer_fhb_deep.toml -j 12 --out build/signoff/deep`` (19:12:03 to 20:09:50):

.. code-block:: text

   PASS  design, size, placement, structure, antenna, grid, bench (17 of 17), crossings, equiv, parasitics,
         electrical, corners, slack (60 of 60), coverage, exceptions, constrained, clocks, sdc, rtl, macros,
         power, lvs, drc, ir, mutants, gatesim (24 of 24), goals, record (18 of 18)    28 checks
   OPEN  routing      5 of 6 items passed (top_layer, the pending tool: row)
   SIGNOFF OPEN gilmer_fhb_deep (not signed off): 28 passed; open: routing; not applicable: lock, frozen,
         rebuilt, levels, faults

The figures are the record run's (setup +0.075839 ns, hold +0.084027 ns, 23.279 mW, coverage 98.92% and 97.19%, mutants 28 of 30 and 19 of 20 with survivors 18, 25 and 100); the bench's runs took 104 s. ``make case-deep_bench_bist`` in the same clone failed as it must, with ``memory BIST took 5129 core cycles, expected 10249 for 1024-word banks`` (54 s).

Two development runs on the record build's flow, from the clock tree on, tried a tree of its own for ``cpri_clk``, built before the domains' trees with a tighter skew bound of the tree builder (a change to the clock tree script that was not kept). With the domains' tree options ahead of the bound the routed spread came to 0.028 ns (1.194 to 1.222 ns); with the bound alone, 0.110 ns (1.146 to 1.256 ns), and ``eth_rx_clk`` rose to 0.110 ns. The tree builder's own estimate of the routing's share, 47 ps on this 56-sink tree, is already four times the limit, so a bound on the tree does not reach it. Neither run was kept: the spread needs the three groups brought together (placement) or a tree balanced on extracted routes, and stays open for the derivative's closure.

Hand-off views
==============

The derivative's hand-off views, scan table and bad inputs were made in a fresh clone of commit aa36a0d with an empty build folder and an empty ``HOME``, on 22 December 2026, with 4 threads, each target at the commit given:

.. code-block:: text

   make deep-final deep-gds DEEP_THREADS=4     aa36a0d   21:10:16 to 21:19:24
   make deep-handoff DEEP_THREADS=4            aa36a0d   21:21:16 to 21:21:31   (15 s, 38 s of CPU, at most 0.78 GB)
   make final THREADS=4                        aa36a0d   21:27:30 to 21:29:44   (release 1.2, same clone)
   make deep-scan-table DEEP_THREADS=4         7096ec0   1 s
   make deep-check-cases DEEP_THREADS=4        a89616d   21:42:46 to 21:46:31   (225 s, 339 s of CPU)

The tools' result store again held the flow's stages. The derivative's routed DEF came out as the first pass's, ``6a85ec2c...``, so these figures belong to the first-pass layout, and release 1.2's is ``609e9ecf...`` as before. The derivative's placement and clock trees are still being closed, and every target below is to be run again on the final database of its release.

Views
-----

``make deep-handoff`` ran end to end and wrote every view, read each back in a fresh session and held the pinout to the specification's Pinout without a failure. No hand-off script needed a change for the derivative, so release 1.2's ``make handoff`` is unchanged.

.. code-block:: text

   pinout: 85 pads, 65 signal and 20 supply, 65 signal ports
   pinout: compared with the pinout of doc/specification.rst, south 43, north 34, east 4, west 4
   pinout: build/deep/flow/handoff/pinout.csv matches the specification
   handoff: gilmer_fhb_deep.v with 85 pads as in the pinout
   handoff: gilmer_fhb_deep.lef, 4100 x 2040 um, 65 signal pins, 85 pin shapes on the bond pads
   handoff: gilmer_fhb_deep_slow.lib, 1.08 V, 125.0 C, 65 pins, 119 timing groups, longest delay 9.024 ns
   handoff: gilmer_fhb_deep_typ.lib, 1.20 V, 25.0 C, 65 pins, 119 timing groups, longest delay 5.585 ns
   handoff: gilmer_fhb_deep_fast.lib, 1.32 V, -40.0 C, 65 pins, 119 timing groups, longest delay 3.818 ns
   handoff: gilmer_fhb_deep_slow.spef for gilmer_fhb_deep, capacitance unit 1.12 pF, 65 ports
   handoff: gilmer_fhb_deep_func.sdc, clocks core_clk cpri_clk eth_rx_clk propagated, scan_en=0, test_mode=0
   handoff: gilmer_fhb_deep_power.v with 46949 cells and the supply ports IOVDD IOVSS VDD VSS
   handoff: views read back
   handoff: final.gds, 120,407,004 bytes, top gilmer_fhb_deep, 4100 x 2040 um, 85 pin labels for 85 bond pads

The pinout table it wrote has the 85 rows of the first pass's ``doc/pinout_deep.csv`` unchanged, and only its first line, which names the commit, differs.

Each timing model was made in a tool session of its own that loaded only its corner's cell, pad and SRAM libraries, as the sign-off manual's tool notes advise. The fast model's clock-to-output tables for ``cpri_tx_data[0]`` hold 1.65 to 2.93 ns against 4.10 to 6.86 ns in the slow model, so the fast view does not carry the slow corner's clock-to-output. The sessions timed the flat netlist on their corner's SPEF first:

.. code-block:: text

   handoff: slow flat timing, setup 0.213 ns, hold 0.307 ns
   handoff: slow inputs of eth_rx_clk, 19 ports, setup slack 4.103 ns, hold slack 1.488 ns
   handoff: slow outputs of cpri_clk, 18 ports, setup slack 3.865 ns, hold slack 4.663 ns, clock to output 4.713 to 5.661 ns
   handoff: slow outputs of eth_rx_clk, 10 ports, setup slack 2.343 ns, hold slack 5.350 ns, clock to output 5.400 to 6.207 ns
   handoff: typ flat timing, setup 3.267 ns, hold 0.180 ns
   handoff: fast flat timing, setup 3.437 ns, hold 0.095 ns
   handoff: fast inputs of eth_rx_clk, 19 ports, setup slack 6.965 ns, hold slack 0.546 ns
   handoff: fast outputs of cpri_clk, 18 ports, setup slack 7.166 ns, hold slack 1.690 ns, clock to output 1.740 to 2.360 ns
   handoff: fast outputs of eth_rx_clk, 10 ports, setup slack 5.953 ns, hold slack 1.969 ns, clock to output 2.019 to 2.597 ns

The flow's slow setup slack of +0.213 ns is above the sign-off's +0.076 ns on the same layout, the other way round from the base's release run in the run record "Hand-off views" (+0.664 ns against +0.836 ns). The two extractions differ, and the sign-off's figure is the one that counts. At every corner 1,104 drivers had no parasitics, all on nets without a wire.

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
     - contents
   * - ``gilmer_fhb_deep.lef``
     - 19,986
     - 4,100 x 2,040 um, 65 signal pins and the 20 supply bond pads
   * - ``gilmer_fhb_deep_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 133,562, 130,096, 129,921
     - one cell, 65 pins, 119 timing groups each
   * - ``gilmer_fhb_deep.v``
     - 6,732,583
     - the final netlist, 65 ports
   * - ``gilmer_fhb_deep_power.v``
     - 8,144,603
     - 46,949 cells with supply pins, 69 ports
   * - ``gilmer_fhb_deep_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 87,657,046, 87,657,045, 87,657,046
     - 46,588 nets each
   * - ``gilmer_fhb_deep_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - 20,534, 19,979, 20,534
     - 3 clocks each, propagated
   * - ``pinout.csv``
     - 9,512
     - 85 pads, committed as ``doc/pinout_deep.csv``
   * - ``final.gds`` (listed, built by ``make deep-gds``)
     - 120,407,004
     - top cell ``gilmer_fhb_deep``, 85 pin labels

Scan table
----------

The base's chain tracer first stopped on the derivative's netlist:

.. code-block:: text

   chain 0: the netlist and the chain list differ from element 2110 on

The tracer took any driver whose name begins with ``u_pad_`` for a pad, and the derivative's tree builder named an ``eth_rx_clk`` buffer ``u_pad_eth_rx_clk_tree13227``, so the trace named that buffer as the clock of the return-stream registers. Commit 7096ec0 tells a pad by its cell. On release 1.2's netlist of this clone the mended tracer wrote byte for byte what the old one wrote, and ``make deep-scan-table`` wrote ``tests/scan_chains_deep.rst`` (test manual, Scan chains of gilmer_fhb_deep):

.. code-block:: text

   tests/scan_chains_deep.rst: 4 chains of 2119, 2120, 2119, 2120 flops, 7 lockup latches

Bad inputs
----------

``make deep-check-cases`` ran 21 cases on the derivative's build and sources, and every check failed as it should, with its expected line:

.. code-block:: text

   utilization             FAIL cell region utilization 118.94 % is outside 52.5 to 53.5 %
   utilization_placed      FAIL cell region utilization 46.23 % is outside 52.5 to 53.5 %
   utilization_above       FAIL 1 standard cells lie above the cell region
   spares                  FAIL 1 of 86 tiles without a spare group, first at (355, 355)
   decap                   FAIL decap covers 0.0 % of the empty row area, planned at least 70 %
   clocks                  FAIL u_core.u_framer.u_cw_ram.u_macro leads its port registers by -1.655 to -1.655 ns, planned 0.700 within 0 to 1.400
   clock_spread            FAIL cpri_clk reaches no register
   signal_layers           FAIL 3 shapes above TopMetal1, first: {u_core.status_q\[0\] TopMetal2} ...
   gds_seal_ring           FAIL 0 seal ring instances and no EdgeSeal
   gds_pin                 FAIL 1 TopMetal2 pin shapes lie off the drawn TopMetal2 (datatype 0)
   masks_base_layer        FAIL layer 1 differs
   scan_shift              scan shift: chain 1 cycle 2121: scan_out 0, sent 1 at cycle 1
   scan_capture_closed     scan capture: pattern 2 (density 0.75): 8478 chain flops and 16 flops off the chains compared, 20 differ, ...
   scan_capture_open       scan capture: pattern 0 (density 0.5): 8478 chain flops and 16 flops off the chains compared, 18 differ, ...
   scan_capture_order      scan capture: pattern 1: u_core.u_reorder.reach_q[23]$_DFF_PN0_ (chain 1 flop 499) is loaded 1 in the netlist, the pattern has 0
   reset_state             reset state: status is x0 at    3419.3 ns
   reset_state_netlist     reset state: status is x0 at    3419.3 ns
   floorplan_pads          FAIL north pads are out of the pinout's order
   floorplan_lockup        FAIL chain 2 changes clock from core_clk to cpri_clk at u_core.u_cpri_tx.data_q[10]$_DFF_PN0_ without a lockup latch
   floorplan_utilization   FAIL cell region utilization 40.0 %, below 46 % with a region below the core's top
   deep_bench_bist         memory BIST took 5129 core cycles, expected 10249 for 1024-word banks
   check-cases: 21 passed, 0 failed in 225 s

Eleven cases of ``make check-cases`` were left out, each for the reason given beside the list in ``deep/flow.mk``: the release proof, the four short-frame cases, the three mutant cases and ECO 2's ``spares_eco``, ``eco_bench_bist`` and ``eco_bench_sync``. Before this run the reset-state case took ``rtl/fhb_rma.sv`` whatever the RTL, which for the derivative would have mixed release 1.3's RMA unit into its sources. It now takes the copy that ``RTL_FILES`` names, and release 1.2's case still fails on ``rtl/fhb_rma.sv`` with the same line.

Not checked
-----------

- The own checks (``make deep-checks``) and the sign-off were not run again here. The ``cpri_clk`` spread stays open as above.
- The models were not compared with flat timing at a top level, the LEF was not placed in another design, and no package data exist for either outline.
- Release 1.2's and ECO 2's ``make check-cases`` and ``make eco2-check-cases`` were not run again. Of their inputs only the reset-state case changed, and its bad input for release 1.2 is the same file as before.

Hold repair by class
====================

The derivative's final database holds 4,091 hold buffers against release 1.2's 2,334, and 48,730 um2 of them against 24,570 um2. The figures below come from ``make final THREADS=4`` and ``make deep-final DEEP_THREADS=4`` in a fresh clone at aa36a0d (the same final DEFs ``609e9ecf...`` and ``6a85ec2c...``), read by ``make hold-classes THREADS=4`` and ``make deep-hold-classes DEEP_THREADS=4`` at a2c52d4. The script follows every cell named ``hold`` to the register, latch or macro input or output port that it feeds, takes the worst hold path of that end over the three modes at the fast corner on the routed repair's extraction, and files the end in the first class that fits. The classes are an SRAM input, SRAM read data into a register, a pad path, a scan shift hop (the ``SCD`` pin), a clock crossing, and register to register across units or farther than 500 um, else within a unit. A buffer that feeds several ends counts for the one with the least slack. Each buffer is dated by the first stage DEF that holds it. The skew is the capture less the launch clock arrival that the check sees, with the constraints' 5% derates and less the pessimism that the common tree removes. A port path launches at 0 ns, so its skew is the capture register's whole latency.

The flow repairs hold at three stages, not two: the clock tree stage, the global route stage and the routed repair. The clock tree stage's 1,512 buffers are the 1,490 of its hold repair and 22 that its design repair names before the setup repair; five more come from the derivative's setup repair at placement.

.. list-table:: Hold buffers by class, final databases (placement + clock tree + global route + routed repair)
   :header-rows: 1

   * - class
     - release 1.2 ends
     - release 1.2 buffers
     - release 1.2 um2
     - derivative ends
     - derivative buffers
     - derivative um2
   * - SRAM inputs
     - 764
     - 699 (0 + 580 + 63 + 56)
     - 8,170
     - 893
     - 1,110 (5 + 638 + 467 + 0)
     - 14,769
   * - SRAM read data
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - pad paths
     - 23
     - 104 (0 + 55 + 44 + 5)
     - 1,631
     - 23
     - 111 (0 + 79 + 32 + 0)
     - 1,762
   * - scan shift
     - 942
     - 1,033 (0 + 316 + 458 + 259)
     - 9,224
     - 1,537
     - 1,943 (0 + 584 + 907 + 452)
     - 20,610
   * - clock crossings
     - 53
     - 191 (0 + 148 + 43 + 0)
     - 2,876
     - 54
     - 196 (0 + 177 + 19 + 0)
     - 3,065
   * - register to register, across
     - 171
     - 95 (0 + 74 + 21 + 0)
     - 711
     - 651
     - 307 (0 + 10 + 281 + 16)
     - 3,513
   * - register to register, within a unit
     - 441
     - 212 (0 + 10 + 201 + 1)
     - 1,958
     - 951
     - 424 (0 + 24 + 395 + 5)
     - 5,011
   * - all
     - 2,394
     - 2,334 (0 + 1,183 + 830 + 321)
     - 24,570
     - 4,109
     - 4,091 (5 + 1,512 + 2,101 + 473)
     - 48,730

.. list-table:: Clock skew that the hold check sees, fast corner, mean over the class (ns)
   :header-rows: 1

   * - class
     - release 1.2, every end
     - release 1.2, ends behind buffers
     - derivative, every end
     - derivative, ends behind buffers
   * - SRAM inputs
     - -0.260
     - -0.251
     - -0.258
     - -0.238
   * - SRAM read data
     - 0.336
     - none
     - 0.343
     - none
   * - pad paths
     - 0.082
     - 1.009
     - 0.041
     - 1.071
   * - scan shift
     - 0.030
     - 0.079
     - 0.037
     - 0.093
   * - clock crossings
     - 0.160
     - 0.516
     - 0.192
     - 0.653
   * - register to register, across
     - 0.070
     - 0.052
     - 0.080
     - 0.117
   * - register to register, within a unit
     - 0.016
     - 0.039
     - 0.020
     - 0.037

The global route stage's repair added most, 2,101 buffers against 830. Its own report before any repair (``logs/global_route.log`` of each build) reads the fast corner's hold far worse on the derivative:

.. code-block:: text

   release 1.2   func_fast    setup   3.788 tns    0.000  hold  -0.283 tns   -2.049
   derivative    func_fast    setup   3.615 tns    0.000  hold  -0.490 tns  -94.718

``make deep-hold-classes HOLD_STAGE=spares HOLD_PARASITICS=global_route`` times the same global routes before the stage's repairs and counts 1,349 ends below the 0.10 ns margin against release 1.2's 626 (SRAM inputs 271 against 92, scan shift 660 against 377, register to register across 274 against 15, within 132 against 120). Those ends had met the margin on the clock tree stage's placement estimate. The global routes make the clock in the middle of the derivative's core as much as 0.37 ns later than that estimate, and the extraction after detailed routing does not confirm it. The clock of ``u_bank_5.u_macro/A_CLK`` arrives at 1.467 ns on the placement estimate, 1.839 ns on the global routes and 1.255 ns on the extraction. Most of that lies on ``clknet_leaf_14__01022_``, which the global router laid over 2,002 um with 1,030 um on Metal2 and Metal3 (0.32 pF of wire), where the detailed route takes 1,643 um almost all on Metal4 and Metal5 (0.18 pF); these were read with ``report_wire_length`` and ``report_checks`` in a script that was not committed. On the final database the ends that the global route stage repaired keep a median hold slack of 0.347 ns against release 1.2's 0.236 ns, and 768 of them, with 1,328 of that stage's buffers, keep more than 0.3 ns, at least 0.25 ns above the routed repair's margin.

The same branch feeds the middle banks late on the routed layout too. The tree hangs ``u_bank_1`` and ``u_bank_5`` from a buffer in the channel at (1,484, 1,040) that drives 1,478 um down to ``clkbuf_leaf_14__01022_`` in the south strip at (1,480, 374), whose net climbs 1,643 um back to the channel's ``clkbuf_leaf_44__01022_``. ``u_bank_2`` and ``u_bank_6`` hang from a similar loop through (2,051, 601). The nets on the clock's way from the trunk's end hold 7.5 mm of routed wire for banks 1 and 5 and 7.1 mm for banks 2 and 6, against 4.9 mm for bank 0, and release 1.2's nets hold 4.9 to 5.4 mm for each of its banks (read on the final databases with the script above). These four banks' clock pins arrive at 1.226 to 1.255 ns against 1.061 to 1.106 ns for banks 0, 3, 4 and 7. Banks 1, 5 and 6 see a skew of -0.170, -0.168 and -0.208 ns on their inputs against -0.280 to -0.328 ns for banks 0, 3, 4 and 7, so their lead at the fast corner is about 0.1 ns shorter. Against the SRAM's own hold time on its inputs (0.32 to 0.37 ns in the paths read here, from the same tables for the 512-word and the 1,024-word macros) that takes 190, 220 and 191 buffers, against 0 to 94 for each other SRAM. Bank 5 also has the smallest lead measured at the slow corner (0.638 ns) and the derivative's worst setup path, its read.

SRAM read data needs no hold buffer in either design. Its 400 ends see a positive skew (the SRAM clock leads) and still keep at least 1.362 ns of hold slack on the derivative (1.395 ns on release 1.2), because the macro's clock-to-output delay at the fast corner is far longer than the lead.

Scan shift grew from 1,033 to 1,943 buffers without longer hops. The median hop is 16 um in both designs, and the hops longer than 200 um (94 and 86) carry 9 and 12 buffers. Every repaired hop but five joins flops on different clock leaves, and the hops that see more than 0.10 ns of skew rose from 154 to 672 (87% to 97% of them repaired). The mean clock arrivals of the ``core_clk`` leaves spread with a standard deviation of 0.097 ns on the derivative against 0.070 ns (1,563 and 1,457 leaves, capture arrivals of the final table). The leaves are less well balanced on the taller die, and the scan chain order plays no part. Pad paths and clock crossings changed little (+7 and +5 buffers).

The hold buffers draw 0.109 mW of the derivative's 23.279 mW on the sign-off workload (0.47%), against 0.067 mW of 22.852 mW (0.29%). These come from ``make hold-power`` and ``make deep-hold-power`` at a2c52d4 over the instance tables of ``signoff run signoff/gilmer_fhb.toml --only power -j 4 --out build/signoff/hold_power_base`` and ``signoff run signoff/gilmer_fhb_deep.toml --only power -j 4 --out build/signoff/hold_power_deep``, run at aa36a0d on the same builds (the power check passed both times with the recorded figures). Their area and routing matter more than their power.

A development run at a2c52d4 on a copy of the derivative's build, with the global route stage's hold repair taken out of the flow's script (not kept), rebuilt the stages from global routing in 1 min 50 s. The routed repair then found ``func_fast`` hold at -0.120 ns (TNS -2.58 ns) and added 1,553 buffers, and the final database holds 3,113 hold buffers (31,493 um2) against 4,091 (48,730 um2). The routed repair's own report closed setup at the slow corner at +0.171 ns against the record build's +0.213 ns, with 0 router markers and 0 antenna faults after the routed repair, on 45,757 cells at 52.5% utilization; it was not signed off.

.. list-table:: Derivative's hold buffers without the hold repair at global route (development run)
   :header-rows: 1

   * - class
     - as built
     - without it
   * - SRAM inputs
     - 1,110
     - 830
   * - pad paths
     - 111
     - 112
   * - scan shift
     - 1,943
     - 1,748
   * - clock crossings
     - 196
     - 183
   * - register to register, across
     - 307
     - 119
   * - register to register, within a unit
     - 424
     - 121

Not checked here: the development run's sign-off, the effect of a tree that keeps the middle banks' clock in the channel, and a tighter leaf balance, which no run tried.
