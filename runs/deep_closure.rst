===================================
Derivative gilmer_fhb_deep, closure
===================================

The first full pass of the derivative (run record "Derivative gilmer_fhb_deep, first full pass") left its own clock spread check failing on ``cpri_clk``, its worst bank read at +0.076 ns at sign-off, and 4,091 hold buffers against release 1.2's 2,334. Three flow settings that release 1.2 leaves empty close these at their causes (floorplan manual, Derivative gilmer_fhb_deep): the CPRI domain is placed in one box under its output pads, the routed repair brings each SRAM's clock lead to 0.85 ns, and hold is no longer repaired on the global routes. Release 1.2's final DEF stays byte for byte ``609e9ecf...`` with every change (``make final THREADS=3`` after each commit, 22:25 UTC).

Every run below is ``make deep-final DEEP_THREADS=8`` in the development build, from the stage that changed, on 22 December 2026. The figures are the flow's own: ``make deep-clock-spread`` at the clock tree stage (placement parasitics) and on the final database (the routed repair's extraction at the slow corner), and ``make deep-read-path`` on the final database with the same extraction.

CPRI domain
===========

The first pass's spread came from three groups of ``cpri_clk`` registers about 1.2 mm apart (first-pass record, section Record run at 9a4d2d8). An earlier development run had kept them together with a placement group and met the bound at 0.004 ns, while ``core_clk`` spread 0.331 ns and ``eth_rx_clk`` 0.128 ns. That run's script and database were not kept, so its registers and leaves could not be read again. The runs of this pass show what moves: any change to global placement places every cell again, and on the routes a few gated banks of ``core_clk`` then land later than the routed repair's spread pass can follow, since that pass only delays early leaves. Run B below spread ``core_clk`` over 0.319 ns with the banks of ``u_seq_window`` flows 2 and 7 (``base_q``, ``extent_q``) latest at 3.50 ns, up to 0.16 ns after the ungated mean, and the CPRI box alone (run A) left ``core_clk`` at 0.264 ns and ``eth_rx_clk`` at 0.085 ns. The box does not move the other domains' registers beyond what a new placement does.

With the box (``flow/clock_cluster.tcl``), every ``cpri_clk`` register lies in 160 x 121 um under the middle of the CPRI output pads: the output, running and underrun registers of ``u_cpri_tx`` at x = 3,092 to 3,131 um, the write-pointer synchronizer at x = 3,103 to 3,115 um and the reset synchronizer at (3,124 to 3,152, 467 to 474) um. The tree under them has 14 buffers against 27, and 0.09 mW against 0.24 mW at the slow corner. The placer put the crossing's storage and its 16 clock gates in the east column (x = 3,395 to 3,526 um, y = 524 to 886 um), between the box and the framer's write data.

Runs
====

.. list-table:: Development runs of the closure (flow figures; hold buffers at clock tree + global route + routed repair)
   :header-rows: 1

   * - run
     - change
     - clock tree spread (ns), core / eth_rx / cpri
     - routed spread (ns), core / eth_rx / cpri
     - worst bank read (ns)
     - hold buffers
   * - first pass (16aaa85)
     -
     - 0.175 / 0.075 / 0.028
     - 0.280 / 0.079 / 0.042
     - +0.213 (``u_bank_5``)
     - 1,490 + 2,101 + 473
   * - A
     - CPRI box; routed repair holds a lead of 0.7 ns
     - 0.205 / 0.072 / 0.003
     - 0.264 / 0.085 / 0.006
     - +0.19 (``u_bank_3``)
     - 1,927 + 1,270 + 1,013
   * - B
     - A, tree built for a lead of 0.85 ns
     - 0.202 / not read / not read
     - 0.319 / 0.088 / 0.002
     - +0.44 (``u_bank_7``)
     - 1,101 + 644 + 916
   * - C
     - B, late gated banks moved up the tree on the routes
     - as B
     - 0.425 / 0.112 / 0.004
     - +0.38 (``u_bank_7``)
     - not counted
   * - D
     - A with an aim of 0.85 ns, pins moved at the clock tree and on the routes
     - 0.205 / 0.072 / 0.003
     - 0.315 / 0.093 / 0.003
     - +0.39 (``u_bank_3``)
     - 1,881 + 1,134 + 1,036
   * - E
     - A with an aim of 0.85 ns, pins moved on the routes only
     - 0.205 / 0.072 / 0.003
     - 0.269 / 0.085 / 0.006
     - +0.29 (``u_bank_7``)
     - 1,927 + 1,270 + 891
   * - F (kept)
     - E without hold repair on the global routes
     - 0.205 / 0.072 / 0.003
     - 0.278 / 0.091 / 0.005
     - +0.30 (``u_bank_7``)
     - 1,927 + 34 + 1,386

Run A met every spread, but with the plan's lead of 0.7 ns held on the routes the worst bank read fell to +0.19 ns in the flow's extraction, less than the clock tree stage gave it. A tree built for 0.85 ns (B) clocked the registers later and more unevenly and missed ``core_clk``'s 0.3 ns, and moving the late gated banks up the tree on the routes (C) overshot, since the new nets had no extracted wire, and was taken out. Pins moved at the clock tree stage (D) changed the routes enough to miss ``core_clk`` too. E and F move the SRAM pins on the extracted routes only, where the registers do not move. Sign-off's slack check on E's layout (``signoff run signoff/gilmer_fhb_deep.toml --only slack,electrical -j 8``) read +0.3298 ns on the same read, ``u_bank_7`` ``B_DOUT[25]``, and +0.103 ns of hold. F's DEF has SHA-256 ``29d38d03...``.

SRAM clock lead
===============

The lead is the mean clock arrival of the registers that take the SRAM's read data less the arrival at its read clock pin, at the slow corner (``make deep-read-path``, lines ``read lead``). The read slack is the worst path from the SRAM's read data in the func mode at the slow corner.

.. list-table:: Lead and read slack of each SRAM (ns): first pass and run F, at the clock tree stage and on the final database (flow extraction)
   :header-rows: 1

   * - SRAM
     - first pass, tree
     - first pass, routed
     - F, tree
     - F, routed
   * - ``u_bank_0``
     - 0.708 / +0.344
     - 0.897 / +0.509
     - 0.764 / +0.325
     - 0.885 / +0.439
   * - ``u_bank_1``
     - 0.639 / +0.247
     - 0.674 / +0.267
     - 0.753 / +0.370
     - 0.836 / +0.466
   * - ``u_bank_2``
     - 0.723 / +0.336
     - 0.789 / +0.393
     - 0.741 / +0.326
     - 0.860 / +0.432
   * - ``u_bank_3``
     - 0.755 / +0.399
     - 0.921 / +0.541
     - 0.787 / +0.279
     - 0.819 / +0.316
   * - ``u_bank_4``
     - 0.719 / +0.360
     - 0.907 / +0.524
     - 0.762 / +0.392
     - 0.804 / +0.431
   * - ``u_bank_5``
     - 0.565 / +0.182
     - 0.608 / +0.213
     - 0.737 / +0.347
     - 0.827 / +0.448
   * - ``u_bank_6``
     - 0.736 / +0.364
     - 0.780 / +0.406
     - 0.752 / +0.345
     - 0.864 / +0.454
   * - ``u_bank_7``
     - 0.754 / +0.368
     - 0.997 / +0.561
     - 0.723 / +0.218
     - 0.785 / +0.303
   * - ``u_desc_0``
     - 0.656 / +1.178
     - 0.839 / +1.337
     - 0.692 / +1.159
     - 0.909 / +1.358
   * - ``u_desc_1``
     - 0.626 / +1.036
     - 0.761 / +1.148
     - 0.706 / +1.145
     - 0.857 / +1.309
   * - ``u_map_ram``
     - 0.752 / +2.734
     - 0.944 / +2.900
     - 0.792 / +2.751
     - 0.871 / +2.810
   * - ``u_cw_ram``
     - 0.720 / +2.837
     - 0.898 / +2.992
     - 0.784 / +2.908
     - 0.930 / +3.043

On F's routes the routed repair moved six SRAMs. The lowest lead is ``u_bank_7``'s 0.785 ns, 0.065 ns under the aim: the repair sized its new buffer on a net without extracted wire, and the extraction after routing read that wire. Its read is the design's worst setup path in the flow (+0.303 ns), still above the clock tree stage's +0.218 ns on the same bank. On the first pass's routes the leads spread from 0.61 to 1.00 ns, and on F's they lie between 0.79 and 0.93 ns.

Hold repair
===========

``make deep-hold-classes`` on F's final database (hold buffers by the repair that placed them, at placement + clock tree + global route + routed repair), beside the first pass's (first-pass record, section Hold repair by class):

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - class
     - first pass
     - F
     - F, um2
   * - SRAM inputs
     - 1,110 (5 + 638 + 467 + 0)
     - 769 (10 + 562 + 7 + 190)
     - 8,588
   * - SRAM read data
     - 0
     - 0
     - 0
   * - pad paths
     - 111
     - 107 (0 + 83 + 0 + 24)
     - 1,622
   * - scan shift
     - 1,943 (0 + 584 + 907 + 452)
     - 2,108 (0 + 968 + 15 + 1,125)
     - 17,273
   * - clock crossings
     - 196
     - 195
     - 3,104
   * - register to register, across units
     - 307
     - 109
     - 1,290
   * - register to register, within a unit
     - 424
     - 69
     - 582
   * - all
     - 4,091 on 48,730 um2
     - 3,357 on 32,459 um2
     -

The global route stage's repair, which read the clock late in the middle of the core, is gone, and the routed repair now does that work on extracted wires with fewer buffers. SRAM inputs fell most, since the banks' leads on the routes are larger. Scan shift grew by 165 buffers: its hold misses come from clock skew between the leaves of adjacent flops (mean skew 0.085 ns at the repaired ends), not from chain order, and the clock tree stage takes more of them on this placement (968 against 584). A tighter leaf balance was not tried.

Own checks
==========

``make deep-checks DEEP_THREADS=6`` on F's final database passed every check: utilization 52.56% (45,849 cells on 920,373 um2 of the region's 1,751,194 um2 of free rows, band 52.5 to 53.5%), spares 1.14% with a whole tied-off group in each of 86 tiles, decap 83.7% of the empty rows, signal layers (0 of 2,784,680 shapes above TopMetal1), GDS, scan shift (chains of 2,119, 2,120, 2,119 and 2,120 flops), scan capture, reset state, and the clock spread (``core_clk`` 0.278 ns, ``eth_rx_clk`` 0.091 ns, ``cpri_clk`` 0.005 ns). Utilization is 0.06 points above the band's floor, because hold buffers fell by about 16,000 um2.

Metal5 density
==============

The first release run of the closure, at b574423, rebuilt F's DEF (``29d38d03...``) and its sign-off's DRC failed one density rule, which the flow's own GDS check does not hold:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any
         800.0 x 800.0 um2 chip area [%]: 25.00' at (3200.00, 800.00) in gilmer_fhb_deep
   window_bbox_um (2800.000,400.000) - (3600.000,1200.000), ratio_percent 24.267, gap_percent 0.733

The window holds ``u_map_ram``, most of ``u_bank_3``, the CPRI box and the crossing's storage. The base's gap fill puts its 2.1 um squares on one 2.8 um grid over the die, and a square goes only where its whole pitch box fits that grid, so much of the free Metal5 area stayed empty (224,550 um2 of the window, 109,123 um2 of it wide enough for a square). Commit 74180dc aligns the derivative's squares to each free area, with the free area grown by the space to the upper right so that each square keeps its space on every side. The window then holds 29.48% (klayout on the same layout), and the gap fill adds 0.325 mm2 of Metal5 over the die against 0.097 mm2. The release run at b574423 was stopped, and the release run was made again at 74180dc. There the density rules passed, and the sign-off's DRC failed another rule on the new squares:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/metal5_filler_Offgrid: 2352 of '3.1 metal5_filler_Offgrid: metal5_filler layer is Offgrid
         (All features are on a drawing grid of 5 nm)' at (3862.60, 1835.89) in gilmer_fhb_deep, ...

Each free area's grid had started where the fill put it, on the 1 nm database grid, and 588 squares lay off the kit's 5 nm drawing grid (four markers each). Commit 3f30417 moves every square down and left onto the 5 nm grid, from a free area first cut back by 5 nm so that no square comes nearer than its clearance to metal or to the kit's fill. On the same layout all 219,717 Metal5 fill shapes lie on the grid (a klayout count that finds the 588 in the GDS of the run at 74180dc), and the window holds 29.30%. The kit's density deck (``run_drc.py --density_only``) passed on the fill of 74180dc, before the move onto the grid. The derivative's level was signed off again at 3f30417 (README, Release 1.4).

Sign-off of the closed layout
=============================

In clean clones beside the locked copy, with empty build folders and ``HOME``, ``make -j3 signoff THREADS=4`` at 74180dc signed release 1.2 and ECO 2 (its derivative level was stopped on the fill grid above), and ``make deep-signoff THREADS=8 DEEP_SIGNOFF_FLAGS=--record`` at 3f30417 the derivative (00:40:47 to 02:03:56 on 23 December 2026). Every run rebuilt the DEFs ``609e9ecf...`` (release 1.2), ``82f0831f...`` (ECO 2) and ``29d38d03...`` (derivative).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - release 1.2, at 74180dc
     - SIGNOFF OPEN, 29 passed (``lock`` among them), open on the top-layer tool: row alone; own checks passed
     - setup +0.386 ns, hold +0.090 ns, 22.85 mW; mutants 28 of 30 and 20 of 20; ``record`` passed
   * - ECO 2, at 74180dc
     - SIGNOFF OPEN, 30 passed, open on the top-layer tool: row alone; own checks and mask comparison passed
     - as release 1.2; ``frozen`` passed; ``record`` passed
   * - derivative, at 3f30417
     - SIGNOFF OPEN, 28 passed, open on the top-layer tool: row alone (``record`` not applicable with ``--record``, which wrote the row of ``runs/signoff.csv``); own checks passed
     - setup +0.333 ns (``u_bank_7`` ``B_DOUT[10]``), hold +0.084 ns, 23.36 mW; IR 0.362% on VDD and 0.154% on VSS at the workload's power (limit 1.6%); mutants 28 of 30 (survivors 18 and 25, one proved equivalent) and 19 of 20 (survivor 100); coverage 98.92% of lines and 97.19% of branches; gatesim 24 of 24; DRC, LVS and slack 60 of 60 passed

Excerpt of the derivative's run (``build/signoff/deep``, sign-off 1.6d):

.. code-block:: text

   PASS  slack        60 of 60 items passed, 1246 s
   PASS  lvs          27 of 27 items passed, 1324 s
   PASS  ir           2 of 2 items passed, 1332 s
   PASS  drc          3 of 3 items passed, 1857 s
   PASS  mutants      2 of 2 items passed, 4108 s
   PASS  gatesim      24 of 24 items passed, 4917 s
   OPEN  routing      5 of 6 items passed, 1060 s
         fail top_layer: 65 nets above TopMetal1: bist_start on TopMetal2 at 2199.000 1935.000 um, ...
   SIGNOFF OPEN gilmer_fhb_deep (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt,
         levels, faults, record

The derivative's own checks in the same run: utilization 52.56%, spares 1.14% with a group in each of 86 tiles, decap 83.7%, signal layers, GDS, scan shift and capture, reset state, and the clock spread (``core_clk`` 0.278 ns, ``eth_rx_clk`` 0.091 ns, ``cpri_clk`` 0.005 ns). ``make deep-check-cases`` at 74180dc saw all 22 cases fail as they should (318 s), and ``make deep-ir-peak`` gave the figures of the maps in ``doc/``.

Not run to its end: ``signoff run signoff/gilmer_fhb_deep.toml --release`` at 3f30417 was started beside the recorded run at 01:17 and stopped at 01:42, with the machine at 27 jobs on 15 cores, so that the three levels of ``make signoff`` could end within the session. A release of the derivative (release 1.4) still needs one release run at a single commit: ``make signoff``, the derivative's ``--release``, views, IR and scan table. The bank-by-bank read slack on the sign-off's own extraction and the hold buffers' power from the sign-off's power table were not read in this run.
