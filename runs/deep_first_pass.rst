=========================================
Derivative gilmer_fhb_deep, first full pass
=========================================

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

The clock spread fails on ``cpri_clk``: its 53 registers, the CPRI crossing's read side, lie in the north band, about 1.3 mm from the CPRI pads on the south row. This is open for the derivative's closure. A placement group that kept them together met the cpri_clk bound (0.004 ns) in a development run but spread ``core_clk`` to 0.331 ns and ``eth_rx_clk`` to 0.128 ns, so it was not kept.

Congestion and layout
=====================

Global routing ended with 8 gcell edges over the adjusted capacity (``reports/congestion_repair.rpt`` of the flow build), all cleared by the detailed router, which left 0 violations and 0 antenna faults. The layout picture is ``doc/images/layout_deep.png`` (from ``make deep-layout_image``, reduced to 1,200 pixels).

.. image:: ../doc/images/layout_deep.png
