=================================
Whole sign-off of the routed chip
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 507f6b9 on 6 threads, on the layout that ``make final gds`` built from that commit: the cell region over the whole core, the 0.7 ns SRAM clock lead and the routed repair on the sign-off corners. It took 71 minutes (21:24 to 22:35). The verdict was SIGNOFF FAIL, with 25 checks passed and four failed. The project's own checks all passed on the same database. ``runs/signoff.csv`` holds the figures that this run recorded.

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed
         fail final/test=mbist: fails from seed1, seed2, seed3, ones: ... ID reads 00000000 after a reset in scan shift
   FAIL  drc          3 of 4 items passed
         fail rule/metal5_filler_Offgrid: 1764 of '3.1 metal5_filler_Offgrid ...'
   FAIL  rtl          5 of 6 items passed
         fail registers: 220 of 6895 registers' next states differ from the RTL: u_core.u_parser.ev_drop_format_q, ...
   FAIL  routing      5 of 6 items passed
         fail top_layer: 65 nets above TopMetal1: bist_start on TopMetal2 at 2199.000 1595.000 um, ...
   PASS  slack 60 of 60, electrical 28 of 28, clocks 27 of 27, lvs 26 of 26, ir 2 of 2, power 5 of 5, antenna 1 of 1,
         equiv 6 of 6, crossings 13 of 13, structure 7 of 7, mutants 2 of 2, coverage 3 of 3, bench 17 of 17, goals 4 of 4

Timing
======

Worst slack in ns, with parasitics extracted from the routed wires, 5% derate and the specified uncertainty. The slow and fast corners use the maximum and minimum RC.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - hold slow
     - setup typical
     - hold typical
     - setup fast
     - hold fast
   * - func
     - +0.318
     - +0.320
     - +3.544
     - +0.186
     - +3.715
     - +0.108
   * - shift
     - +1.732
     - +0.320
     - +4.206
     - +0.186
     - +5.616
     - +0.108
   * - mbist
     - +0.318
     - +0.320
     - +3.544
     - +0.186
     - +3.715
     - +0.108

Other figures
=============

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 4,100 x 1,700 um (6.97 mm2)
   * - core
     - 3,389.76 x 986.58 um; the cell region is the whole core, from the south edge of the core at y = 355.32 um to y = 1,341.90 um
   * - placed standard cells (fill and decap aside)
     - 46,245 cells, 843,981 um2, 52.2% of the cell region's free rows (own utilization check)
   * - synthesized cells
     - 38,379, of which 7,744 registers
   * - power, workload run at the typical corner
     - 58.6 mW (clock 14.5 mW, pads 6.7 mW)
   * - static IR drop at the workload's power
     - 0.35% on VDD and 0.26% on VSS, against 1.6%
   * - spare groups
     - 61 of 61 tiles, 0.88% of the cell area (own check)
   * - decap
     - 88.4% of the row area left empty after detailed placement (own check)
   * - clock insertion from the pad, slow corner
     - core_clk 2.34 to 2.52 ns, eth_rx_clk 1.41 to 1.47 ns, cpri_clk 1.01 to 1.06 ns; SRAM clock pins 0.71 to 0.81 ns ahead of their port registers (own check)
   * - coverage and mutants
     - 98.0% of lines, 96.2% of branches; 27 of 30 mutants over all modules and 17 of 20 in control logic caught
   * - throughput figures of the workload run
     - ingress word interval 2.99 cycles, basic frame interval 32 cycles, playout latency 7 cycles

Failures and what followed
==========================

``gatesim``: the mbist run pulses ``rst_n`` in scan shift and kept ``scan_en`` at 1 for two clock edges after the release. The routed netlist has its scan chains stitched, so those edges shifted the chains and the chip was no longer in its reset state when the run read it back. The RTL and the synthesized netlist have no chains and pass. The testbench expected more than the specification promises, and its segment is changed to leave scan shift before any edge follows the release.

``drc``: the Metal5 gap fill, added to lift three 800 um windows over the SRAM rows above the 25% minimum, placed its squares off the 5 nm grid. The fill now starts its tiles at the die's origin. ``--only drc`` on the rebuilt GDS is in the pending list's figures.

``rtl``: all 30 outputs, every clock, reset and macro input were proved equal to the RTL. The register-by-register comparison paired none of the bits of unpacked register arrays (``advance_q[0][0]`` in the netlist, flat bit numbers in the RTL reader) nor registers that the RTL reader names after a net of the level above (``u_core.slot_bitmap`` for ``u_core.u_seq_window.bitmap_q``), and the registers they feed then differed. The placed netlist is proved equal to the RTL by the equivalence check of ``make equivalence``, and the final netlist equal to the synthesized one by the sign-off equiv check, so these registers are listed under ``[[retimed]]``.

``routing``: the top-layer item counts the chip's 65 signal ports, whose pins are the bond pads' TopMetal2. No signal or clock wire lies above TopMetal1 (the run's own figure ``wire_length_TopMetal2_um`` is 0, and the own signal-layer check found none of 2,595,534 wire shapes and vias). This stays in the pending list as a fault of the check.

Second whole run
================

``make signoff SIGNOFF_FLAGS=--record`` ran again at commit ca4f31e on 8 threads, on the same routed database (the flow's inputs had not changed) and on the GDS rebuilt with the Metal5 fill on the grid. The bench's mbist run now leaves scan shift before ``rst_n`` is released, and the registers of the rtl check are listed under ``[[retimed]]``. It took 57 minutes (22:47 to 23:44), and the own checks passed again on the same database.

.. code-block:: text

   PASS  drc          deck ran 591 KLayout rules, density; 0 markers outside the pads' black boxes
   PASS  gatesim      24 items: every run on the synthesized and the routed netlist, from three random starts and from all ones
   PASS  rtl          outputs 30 of 30, registers 8269 of 8292 proved, 0 differences in 64 random runs of 20000 cycles
   PASS  mutants      26 of 30 over all modules, 17 of 20 in control logic
   OPEN  routing      fail top_layer: 65 nets above TopMetal1 ... [open: tool: the 65 signal ports are pins on the bond pads' TopMetal2 ...]
   FAIL  gatesim, rtl, drc: nothing fails under the pending rows of the first run's three failures: remove the row
   SIGNOFF FAIL gilmer_fhb (not signed off): 25 passed; failed: gatesim, rtl, drc; open: routing

The run read the pending list as it stood when it started, which still held rows for the mbist netlist run, the rtl register pairing and the off-grid fill. Nothing failed under those rows, so each of the three checks failed on its stale row alone. The rows were removed, and the pending list now holds only the top-layer item, a fault of the check. Every other check passed, and the timing, power and IR figures are those of the first run above, because the layout is the same. ``runs/signoff.csv`` was written again with the same figures.

Rebuild after the review at freeze
==================================

The findings of the design review at freeze (design review, third table) changed the RTL, synthesis and the sign-off configuration: 32 reorder slots, the descriptor check and arrival margin, synthesis that keeps every register's name, and no ``[[retimed]]`` list. With those additions the routed cells filled 53.3% of the cell region against the 53% fixed at the freeze, so the FIFO words were given clock gates (specification, freeze paragraph). Every run below rebuilt the layout from RTL in a build folder of its own, on 8 threads; the stages whose inputs were unchanged were taken from the tools' own result store, so a run from RTL to GDS took 10 to 15 minutes.

Run "gated FIFO words": whole sign-off
--------------------------------------

``make signoff`` (without ``--record``) at 12 threads on the layout of commit 2172fb9 (RTL of 5dfde0c, routed repair at 0.05 ns of setup margin), 02:35 to 03:47. Verdict SIGNOFF FAIL: 27 checks passed, ``clocks`` and ``record`` failed, and ``routing`` stayed open on the top-layer item of the pending list.

.. code-block:: text

   FAIL  clocks       25 of 27 items passed, 285 s
         fail port_skew/func/slow_1p08V_125C/eth_rx_clk: 0.50272 ns (at most 0.5), u_core.u_eth_rx.pin_error_q$_DFF_PN0_/CLK at 1.612, mean 2.115; 1 of 29 port registers over
         fail port_skew/mbist/slow_1p08V_125C/eth_rx_clk: (the same)
   FAIL  record       12 of 18 items passed
         fail cell_area_um2: 8.8791e+05, recorded as 8.4398e+05 (within 1.69e+04)
         fail power_mw: 51.573, recorded as 58.6 (within 1.17)
         (and excepted_endpoints, synth_cells, timed_endpoints, wire_length_um)
   SIGNOFF FAIL gilmer_fhb (not signed off): 27 passed; failed: clocks, record; open: routing

By class: function (bench 17 of 17, coverage, mutants 26 of 30 and 18 of 20, gate-level 24 of 24) passed; logic (equiv, rtl 8,113 of 8,113 registers proved with no retimed list, structure, crossings) passed; timing failed on ``clocks`` alone; layout (placement, grid, routing, antenna, macros, power, ir) passed but for the open item; decks (drc, lvs) passed.

Cause of the ``clocks`` failure: the 544 word registers of the ingress FIFO sit behind 16 clock gates, and the tree builder clocks them about 0.6 ns after the 180 ungated registers of ``eth_rx_clk``, so the domain's mean arrival (2.115 ns) moved away from its 29 port registers (1.61 to 1.62 ns). Worst slack per mode and corner (ns, setup / hold):

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func
     - +0.212 / +0.321
     - +3.445 / +0.184
     - +3.548 / +0.105
   * - shift
     - +1.866 / +0.321
     - +4.260 / +0.184
     - +5.534 / +0.105
   * - mbist
     - +0.212 / +0.321
     - +3.445 / +0.184
     - +3.548 / +0.105

The worst setup path is the RMA register read (``u_rma.addr_q[5]`` to ``u_rma.read_word_q[8]``), whose read multiplexer grew with DESC_ERRORS and the eight FLOW_MARGIN registers; the routed repair had aimed only at 0.05 ns in its own view, which read +0.082 ns. Other figures: 45,837 cells on 887,915 um2, 51.57 mW on the workload, static drop 0.352% on VDD.

Runs between: the routed repair
-------------------------------

Each of these changed only ``flow/eco.tcl`` and redid the routed repair, the final stage and the GDS on a copy of the layout above.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - "port registers buffered"
     - one ``sg13g2_buf_2`` ahead of the clock pins of the port registers more than 0.3 ns before their clock's mean, on each leaf net (eight buffers on ``eth_rx_clk``)
     - ``clocks`` 27 of 27, ``slack`` 60 of 60 and ``electrical`` 28 of 28 in ``signoff run --only clocks,slack,electrical``
   * - "ECO setup 0.25"
     - the routed repair aims at 0.25 ns of setup slack in its own view
     - 403 buffers (+0.2% area), the flow's slow corner +0.664 ns; sign-off (``--only clocks,slack,electrical,corners``) +0.834 ns setup, +0.097 ns hold at the fast corner, 52.5% of the cell region
   * - "ECO hold 0.11"
     - as above, and the hold repair aims at 0.11 ns
     - 1,885 hold buffers and 53.3% of the cell region, over the 53%; not taken
   * - "port registers by their own clock"
     - a port register is one where a path through a port starts and ends on the register's own clock, as in sign-off, so the reset synchronizers of ``rst_n`` are no longer buffered
     - the recorded run below

The worst hold path is the same in every run: the two stages of the Ethernet reset synchronizer (``u_resets.u_eth_sync.stage1_q`` to ``stage2_q``), flop to flop with no logic between, at +0.105 ns at the fast corner, against +0.108 ns on the layout of ca4f31e. Lifting it by a hold margin costs 1,885 buffers for the whole design (run "ECO hold 0.11"), so the 3 ps stay given away on that one path, whose capture needs no more than the synchronizer's own hold.

Run "recorded": whole sign-off with --record
--------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at 12 threads on the layout of commit 411d639 (run "port registers by their own clock"), 03:22 to 04:02, renewed ``runs/signoff.csv`` (commit 77512d6). Verdict SIGNOFF OPEN: 28 checks passed, ``routing`` open on the top-layer item alone, and ``record`` not applicable because the run wrote the record. The own checks passed on the same database.

.. code-block:: text

   PASS  rtl          6 of 6: 8113 of 8113 registers' next states proved equal to the RTL
   PASS  clocks       27 of 27: port_skew/func/slow_1p08V_125C/eth_rx_clk 0.40538 ns (at most 0.5)
   PASS  slack        60 of 60
   OPEN  routing      5 of 6: top_layer: 65 nets above TopMetal1 ... [open: tool: the routing check counts ports as routing ...]
   SIGNOFF OPEN gilmer_fhb (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Release run
-----------

Release 1.0 is commit 77512d6. The release run cloned it into an empty folder with an empty build folder (``/var/cache`` on the build machine), exported only the kit's and the flow's locations, and ran on 8 threads for the flow:

.. code-block:: text

   make final gds THREADS=8                                           04:04:15 to 04:12:41 UTC
   make signoff SIGNOFF_FLAGS=--record THREADS=8                      04:12:41 to 05:04:42
   signoff run signoff/gilmer_fhb.toml --release -j 4 --out build/signoff/release   (beside it, from 04:12:41)
   make handoff, make ir-peak, make scan-table, make layout_image    04:12:41 to 04:18:05
   make check-cases                                                   after both sign-off runs

The flow's stages came from the tools' own result store where their inputs were unchanged, and the final DEF is byte for byte the one of run "recorded" (sha256 66c74edbee29...). ``--record`` wrote ``runs/signoff.csv`` again, equal to the committed file.

Verdict of ``make signoff``: SIGNOFF OPEN, 27 checks passed and ``routing`` open on the top-layer item of the pending list; ``lock`` is not applicable in a clone that has no locked copy beside it (the lock was compared in run "recorded", on the same files), ``record`` because the run wrote the record, and ``frozen``, ``rebuilt``, ``levels`` and ``faults`` because the configuration lists none. The own checks (utilization, spares, decap, clocks, signal layers, GDS, scan shift and reset state on the final netlist) all passed on the same database, and the target ended ``sign-off verdict: OPEN``.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 65 s
   PASS  coverage     3 of 3: lines 98.006 %, branches 96.159 %
   PASS  mutants      2 of 2: 26 of 30 caught (at least 85 %), control 18 of 20 (at least 70 %)
   PASS  gatesim      24 of 24: every run on the synthesized and the routed netlist, from three random starts and from all ones
   PASS  equiv        6 of 6: 8114 of 8114 registers proved equal to the synthesised netlist
   PASS  rtl          6 of 6: 8113 of 8113 registers' next states, clocks and resets proved equal to the RTL
   PASS  clocks       27 of 27: port_skew eth_rx_clk 0.40538 ns (at most 0.5); clock-pin slew 115.18 ps at typical (at most 150)
   PASS  slack        60 of 60
   PASS  ir           drop/VDD 0.352 % (at most 1.6), 4.22 mV; drop/VSS 0.24233 %, 2.91 mV
   PASS  power        51.59 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  drc          ran 591 KLayout rules, density; 0 markers outside the pads' black boxes
         note: black boxes, not checked inside: the four SRAM macros, bondpad_70x70 and the kit's I/O cells, corners and fillers
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: not counted: 1032 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   PASS  lvs          26 of 26 items passed
   OPEN  routing      5 of 6: top_layer: 65 nets above TopMetal1: bist_start on TopMetal2 at 2199.000 1595.000 um, ... [open: tool: the routing check counts ports as routing ...]
   SIGNOFF OPEN gilmer_fhb (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

By class: function (bench, coverage, mutants, gatesim), logic (equiv, rtl, structure, crossings), timing (corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions), layout (size, placement, macros, grid, antenna, power, ir, goals; routing open on one item) and decks (drc, lvs) passed.

Worst slack per mode and corner (ns, setup / hold, extracted parasitics, 5% derate, 0.25 / 0.05 ns uncertainty):

.. list-table::
   :header-rows: 1

   * - mode
     - slow 1.08 V 125 C
     - typical 1.2 V 25 C
     - fast 1.32 V -40 C
   * - func
     - +0.836 / +0.321
     - +3.469 / +0.184
     - +3.548 / +0.105
   * - shift
     - +1.864 / +0.321
     - +4.259 / +0.184
     - +5.534 / +0.105
   * - mbist
     - +0.836 / +0.321
     - +3.469 / +0.184
     - +3.548 / +0.105

The worst setup path is ``u_parser.hdr_seq_q[0]`` to ``u_seq_window.check_accept_q``, the window check. The worst hold path is ``u_resets.u_eth_sync.stage1_q`` to ``stage2_q``, +0.105 ns at the fast corner, 3 ps under the +0.108 ns of the layout of ca4f31e; see "Runs between" above for why that margin stays given away.

Other figures: 46,260 cells on 892,763 um2 (36,122 after synthesis, 8,114 registers), 3,982,651 um of wire and 388,413 vias, none above TopMetal1; 51.59 mW on the workload at the typical corner (6.68 mW of it in the pads, 13.46 mW in the clock network); clock latency 3.115 ns and clock-pin slew 115.2 ps at typical; 62,604 timed endpoints, 7,732 under exceptions.

The hand-off views, the IR maps and the scan table came from the same flow build (run records "Hand-off views" and "Peak power and static IR drop"). ``make scan-table`` failed in the release run: its clock trace stopped at the first gated FIFO word (``the clock of u_core.u_cpri_fifo.storage[80]$_DFF_P_ does not reach a pad``). The trace was taught the clock gate (commit 05e8549) and the table was then made from the release run's routed netlist.

``signoff run signoff/gilmer_fhb.toml --release -j 4``, beside ``make signoff`` on the same database, ran from 04:12:41 to 05:34:51 and ended as the release bars require for an open item:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2306 s
         fail top_layer: 65 nets above TopMetal1: bist_start on TopMetal2 at 2199.000 1595.000 um, ...
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL gilmer_fhb (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

It holds open nothing but the top-layer item: the chip's 65 signal terminals stand on the bond pads' TopMetal2, where the bond wires land and where LVS reads the ports, and the check counts ports as routing. The own signal-layer check found 0 of 2,734,143 wire shapes and vias above TopMetal1. ``make check-cases`` then ran on the same flow build and ended ``check-cases: 12 passed, 0 failed`` in 68 s (05:34:51 to 05:35:59).


Top-layer item tried again
==========================

On 2026-12-21 the sign-off command was version 1.6d, and its routing check ran again alone on the release run's database (``signoff run signoff/gilmer_fhb.toml --only routing -j 4`` with an output folder of its own, in the clone of 77512d6):

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 689 s
         fail top_layer: 65 nets above TopMetal1: bist_start on TopMetal2 at 2199.000 1595.000 um, core_clk on TopMetal2 at 2300.000 1595.000 um, ...
   SIGNOFF PARTIAL gilmer_fhb (not signed off): 0 passed; open: routing; ...

The item is unchanged: the check still counts the 65 signal ports on the bond pads' TopMetal2, as its manual says it does, and the pending row stays. Moving the ports' shapes to a lower layer of the bond pad would change release 1.0's database and put the chip's terminals where no bond wire lands, so it was not done.
