===========
Release 1.3
===========

Release 1.3 is commit 818aa77: release 1.2's RTL, testbench and flow, which make still builds as they are, and ECO 2 on release 1.2's routed database, with its patches, script, table, sign-off level and checks (ECO manual; run record ECO 2). The release run cloned that commit into an empty folder with an empty build folder (``/var/cache`` on the build machine, ``HOME`` empty) and ran, with 8 threads for the flow and 4 jobs for each sign-off run:

.. code-block:: text

   make final gds THREADS=8                                                    23:55:54 to 00:13:01
   make eco-source build/eco2/flow/synth.v eco2 eco2-gds THREADS=8             00:13:01 to 00:24:36
   make -j2 signoff ECO_SIGNOFF_FLAGS=--record THREADS=4                       00:24:37 to 03:00:20
   signoff run signoff/gilmer_fhb.toml --release -j 4                          00:24:37, stopped at 02:21
   signoff run signoff/gilmer_fhb.toml --release -j 12                         03:06:03 to 04:15:16, again in the same clone, alone
   signoff run signoff/gilmer_fhb_eco2.toml --release -j 4                     00:24:37 to 03:03:59
   make eco2-handoff, eco2-ir-peak, eco2-scan-table, eco2-layout_image         00:24:37 to 00:29:38 (2 threads, beside them)
   make eco2-check-cases THREADS=4                                             02:35:41 to 02:48:39 (beside the sign-off runs)

``make -j2 signoff`` signed off both levels side by side: release 1.2 with its own checks, and the ECO level with ``make eco2-checks``. With four sign-off runs at once the machine ran short of time rather than of checks: after two hours their gate-level and mutant runs were about half done, so release 1.2's ``signoff run --release`` was stopped at 02:21 to let the other three finish within the session, and ``make eco2-check-cases`` was started by hand beside them instead of after ``make signoff``. Release 1.2's ``--release`` was then run again in the same clone on the same database once the others had ended (03:06 to 04:15, 12 jobs): SIGNOFF FAIL, 28 checks passed, ``routing`` failed on the top-layer item alone, mutants 27 of 30 (one proved equivalent) and 20 of 20 in control logic, ``record`` 18 of 18. A landing check dry run (``.ci/run`` on a clean clone of 818aa77 with an empty ``HOME``) ran beside the first half hour of the release run and passed in 1,487 s.

Frozen design
=============

The rebuilt final DEF of release 1.2 has SHA-256 ``609e9ecf71d98346e4b10768a5ab24b44ed85ed4a6fa31e11a416ecdad6f54d8``, the digest of release 1.2's release run, so make still builds release 1.2's database byte for byte. The ECO's DEF has ``82f0831fefc15c0f9b2d3875ade2a70c3b47acaad4e07855ed00e8ff4aca0972``, the same as that of the development build.

Verdict of ``make signoff`` for release 1.2 (``build/signoff/full``): SIGNOFF OPEN, 28 checks passed, and ``routing`` open on the top-layer item alone, the 'tool:' row of ``signoff/pending`` (``fail top_layer: 65 nets above TopMetal1: bist_start on TopMetal2 at 2199.000 1595.000 um, ...``, sign-off 1.6d). Every figure is release 1.2's: setup +0.386 ns and hold +0.090 ns, 22.85 mW, drop 0.158% on VDD and 0.133% on VSS, and the ``record`` check found all 18 figures equal to ``runs/signoff.csv``. Its bench is that of ``tb/`` at the release commit, which has the phases ``reopen`` and ``stale_descriptor`` that came after release 1.2's run, and its mutant check caught 28 of 30 over all modules (17 and 25 proved equivalent) and 20 of 20 in control logic (bars 26 and 14). ``make checks`` passed every own check on the same database, as in release 1.2's run.

ECO level
=========

Verdict of ``make signoff`` for the ECO level (``build/signoff/eco2``, with ``--record``): SIGNOFF OPEN, 28 checks passed, and ``routing`` open on the same top-layer item alone, its 'tool:' row ``gilmer_fhb_eco2:routing:top_layer``.

.. code-block:: text

   PASS  bench        17 of 17 items passed (the runs took 160 s of CPU in all)
   PASS  coverage     lines 98.914 % (1821 of 1841), branches 96.879 % (683 of 705)
   PASS  mutants      all: 90 %, 27 of 30 caught (1 other proved equivalent), at least 85 %
                      control: 100 %, 20 of 20 caught (1 other proved equivalent), at least 70 %
   PASS  gatesim      24 of 24: every run on the synthesized and the ECO netlist, from three random starts and from all ones
   PASS  equiv        6 of 6: the ECO netlist against the patched RTL's own synthesis
   PASS  rtl          6 of 6: the ECO netlist register by register against the patched RTL
   PASS  frozen       13 of 13: ports, pins, pin_order, outline, placement, clock_tree and base_layers with 0 changes,
                      and 0 changes on Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2
   PASS  goals        10 of 10: cells_added 0, cells_removed 0, cells_moved 0 (at most 0), nets_rerouted 23 (at most 24),
                      power_mw 22.853 (at most 38.7)
   PASS  slack        60 of 60
   PASS  power        22.85 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           drop/VDD 0.158 % (at most 1.6), 1.9 mV; drop/VSS 0.133 %, 1.59 mV
   PASS  drc          3 of 3 (591 KLayout rules with density)
   PASS  lvs          26 of 26
   OPEN  routing      5 of 6: top_layer: 65 nets above TopMetal1 (the ports on the bond pads' TopMetal2)
   SIGNOFF OPEN gilmer_fhb_eco2 (not signed off): 28 passed; open: routing; not applicable: lock, rebuilt, levels, faults, record

The mutant survivors are 18, 25 and 27 over all modules, the same as release 1.2's; 25 was left undecided in this run and proved equivalent in release 1.2's. ``--record`` wrote the ECO level's figures to ``runs/signoff.csv`` equal to those committed from the development build, so the file did not change.

Verdict of ``signoff run signoff/gilmer_fhb_eco2.toml --release`` (``build/signoff/eco2_release``, beside it): SIGNOFF FAIL, 29 checks passed, and ``routing`` failed on the top-layer item alone, since a release counts no pending row. Its mutant check caught 27 of 30 over all modules (1 proved equivalent, survivors 18, 25 and 27) and 20 of 20 in control logic, and its ``record`` check found all 18 figures within their bounds of ``runs/signoff.csv``.

Worst slack per mode and corner of the ECO level, the same as release 1.2's to the picosecond (ns, setup / hold):

.. list-table::
   :header-rows: 1

   * - mode
     - slow 1.08 V 125 C
     - typical 1.2 V 25 C
     - fast 1.32 V -40 C
   * - func
     - +0.386 / +0.268
     - +3.507 / +0.166
     - +3.792 / +0.090
   * - shift
     - +1.432 / +0.268
     - +3.887 / +0.166
     - +5.308 / +0.090
   * - mbist
     - +0.386 / +0.268
     - +3.507 / +0.166
     - +3.792 / +0.090

The new paths are far from the worst. The ECO stage's own extraction gave them +6.175 ns setup and +1.005 ns hold at the slow corner into the status multiplexer, and +4.810 ns and +0.986 ns into ``sync_this_q``, with +0.380 ns and +0.332 ns of hold at the fast corner (run record ECO 2).

Own checks and masks
====================

``make eco2-checks`` (within ``make signoff``) passed every own check on the ECO database: utilization 53.00% (41,065 cells, 860,144 um2 of 1,622,770 um2 of free rows), spares (71 of 73 tiles with a whole tied-off group, and the ten cells of tiles (8, 0) and (9, 0) wired as the ECO table says), decap, clocks, signal layers (no wire above TopMetal1), GDS, scan shift, scan capture against the patched RTL (8,127 flops after four captures), the reset state, and the clock spread (``core_clk`` 0.266 ns, ``eth_rx_clk`` 0.106 ns, ``cpri_clk`` 0.009 ns, as release 1.2). The mask comparison with release 1.2's merged GDS:

.. code-block:: text

   layer 8 Metal1 datatypes 0: 21 shapes only before, 32 only after
   layer 10 Metal2 datatypes 0, 22: 83 shapes only before, 146 only after
   layer 19 Via1 datatypes 0: 6 shapes only before, 17 only after
   layer 29 Via2 datatypes 0: 17 shapes only before, 44 only after
   layer 30 Metal3 datatypes 0, 22: 151 shapes only before, 158 only after
   layer 49 Via3 datatypes 0: 2 shapes only before, 10 only after
   layer 50 Metal4 datatypes 0, 22: 111 shapes only before, 110 only after
   compare_masks: 7 of 30 layers differ: 8 Metal1, 10 Metal2, 19 Via1, 29 Via2, 30 Metal3, 49 Via3, 50 Metal4
   compare_masks: passed

``make eco2-check-cases`` ran the 30 cases on the ECO's layout and the patched RTL and ended ``check-cases: 30 passed, 0 failed in 777 s``. Release 1.2's proof case, which proves release 1.1's RTL change against release 1.0, is left out there and stays with release 1.2. The ECO's three cases failed with:

.. code-block:: text

   spares_eco: FAIL spare_9_0_mux2/A1 is on net 'spare_9_0_level1', the ECO table says spare_9_0_level0
   eco_bench_bist: status[1] is 0 on the cycle where status[0] rises, with bank 2 word 510 bit 31 flipped from read 5
   eco_bench_sync: frame_sync edge at phase 21: BF 0 reached the pins -261 cycles after the edge, -284 with the pin latency taken off

Views
=====

``make eco2-handoff`` wrote the GDS, the LEF, Liberty at the three corners, the netlist with and without supplies, SPEF per corner and SDC per mode from the ECO database into ``build/eco2/final/handoff``, read each back, and held the pinout to the specification (``pinout: build/eco2/final/handoff/pinout.csv matches the specification``, 85 pads, 65 signal ports). ``doc/pinout.csv`` is its table, the same pads and pins as release 1.2's. ``make eco2-ir-peak`` found the same 578-frame span of the workload run on the patched RTL and the ECO netlist, 33.741 mW in it (16.129 mW in the core grid), and at 1.25 times that power a drop of 2.647 mV (0.221%) on VDD and 3.063 mV (0.255%) on VSS, the figures of release 1.2. Its files went to ``build/flow/ir_peak`` because the make include exports that folder to sub-makes; the inputs were the ECO's netlist and database, and the target names its own folder since commit a2d5b0b. ``make eco2-scan-table`` wrote ``tests/scan_chains.rst`` from the ECO netlist, and ``make eco2-layout_image`` the routed picture of the README.

Not run
=======

- ``make check-cases`` on release 1.2's build, which release 1.2's run made; ``make eco2-check-cases`` ran the same cases on the ECO's build.
- A timing report of the new paths on the sign-off's own parasitics. The sign-off's worst slack in every mode and corner is release 1.2's, and the new paths' own slack is from the ECO stage's extraction.
