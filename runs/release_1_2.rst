===========
Release 1.2
===========

Release 1.2 is commit 22c9a40: the RTL of release 1.1, the bench with the short-frame phases, the SRAM pin checker, the BIST fault passes and the reset-release check (Verification manual), the cell region of 255 rows with the routed repair's clock spread pass (Floorplan manual, Cell region height; run record Clock spread on the 255-row region), and the scan capture simulation among the own checks. The release run cloned that commit into an empty folder with an empty build folder (``/var/cache`` on the build machine, ``HOME`` empty) and ran, with 8 threads for the flow:

.. code-block:: text

   make final gds THREADS=8                                           19:24:25 to 19:43:13
   make signoff SIGNOFF_FLAGS=--record THREADS=8                      19:43:13 to 21:28:39
   signoff run signoff/gilmer_fhb.toml --release -j 6 --out build/signoff/release   (beside it, from 19:43:13)
   make handoff, make ir-peak, make scan-table, make layout_image    19:43:13 to 19:47:38 (4 threads, beside both)
   make check-cases THREADS=4                                         21:28:39 to 21:39:22 (beside --release)

A landing check dry run (``.ci/run`` on a clean clone of 22c9a40 with an empty ``HOME``) ran beside the first hour of the release run and passed in 2,491 s. A second one on 2e414b4, after the bench phases ``reopen`` and ``stale_descriptor``, the corrected bad-input cases and the release records, passed in 1,197 s; the commits after it change documents only.

The synthesized netlist is release 1.1's byte for byte (md5 eb0f38cf...), and the final DEF is that of the flow build of run 8 in the clock spread record, made at 0d7dcc4 before the release run. The routed picture (``build/flow/layout.png``, 2400 x 1000), reduced to 1200 x 500 in 256 colours, is the README's picture.

Verdict of ``make signoff``: SIGNOFF OPEN, 27 checks passed, and ``routing`` open on its top-layer item, the one row of ``signoff/pending``. That row starts with 'tool:': the check counts the 65 signal ports on the bond pads' TopMetal2 as nets above TopMetal1 (``fail top_layer: 65 nets above TopMetal1: bist_start on TopMetal2 at 2199.000 1595.000 um, core_clk on TopMetal2 at 2300.000 1595.000 um, ...``), at sign-off version 1.6d as before. No signal or clock wire lies above TopMetal1 (own signal-layer check, 0 of 2,520,323 shapes).

.. code-block:: text

   PASS  bench        17 of 17 items passed (the runs took 170 s of CPU in all)
   PASS  coverage     lines 98.914 % (1821 of 1841), branches 96.879 % (683 of 705)
   PASS  mutants      all: 90 %, 27 of 30 caught (1 other proved equivalent), at least 85 %
                      control: 80 %, 16 of 20 caught (1 other proved equivalent), at least 70 %
   PASS  gatesim      24 of 24: every run on the synthesized and the routed netlist, from three random starts and from all ones (5,653 s)
   PASS  clocks       port_skew eth_rx_clk 0.080 ns, cpri_clk 0.024 ns (at most 0.5); clock-pin slew 108.52 ps at typical (at most 150)
   PASS  slack        60 of 60
   PASS  power        22.85 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           drop/VDD 0.158 % (at most 1.6), 1.9 mV; drop/VSS 0.133 %, 1.59 mV
   PASS  goals        6 of 6, power_mw 22.85 (at most 38.7) among them
   PASS  drc          3 of 3 (591 KLayout rules with density)
   PASS  lvs          26 of 26
   OPEN  routing      5 of 6: top_layer: 65 nets above TopMetal1 (the ports on the bond pads' TopMetal2)
   SIGNOFF OPEN gilmer_fhb (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The mutant survivors are 18, 25 and 27 over all modules, and 95, 103, 105 and 110 in control logic. Mutants 0, 7, 12 and 21, which survived release 1.1's bench, are caught; 17 is proved equivalent, and 25 was left undecided in this run, where the function check on the same bench just before the release commit had proved it equivalent (Verification manual).

Worst slack per mode and corner (ns, setup / hold, extracted parasitics, 5% derate, 0.25 / 0.05 ns uncertainty):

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
     - +1.433 / +0.268
     - +3.887 / +0.166
     - +5.308 / +0.090
   * - mbist
     - +0.386 / +0.268
     - +3.507 / +0.166
     - +3.792 / +0.090

Own checks on the same database (``make checks``, run by ``make signoff``):

.. code-block:: text

   utilization 53.00 % (41065 cells, 860144 um2 on 1622770 um2 of free rows up to y = 1319.22 um), planned 52.5 to 53.5 %
   spares: 584 cells and 146 tie cells, 8874 um2, 1.03 % of 860144 um2 of cells; tiles of 200.0 um with rows 73, without a whole group 0
   decap: 65484 cells, 797091 um2 in 929677 um2 of rows left empty after detailed placement: 85.7 %, at least 70 %
   clocks check: passed (every SRAM's clock pins 0.700 to 0.802 ns ahead of its port registers)
   signal_layers: 40898 routed signal and clock nets, 2520323 wire shapes and vias, 0 above TopMetal1
   gds check: passed
   scan shift: PASS, chains of 2027, 2028, 2028 and 2028 flops, three captures without a domain reset
   scan capture: PASS, 4 captures of seed 1, each comparing 8,127 flops (8,111 unloaded, 16 reset synchronizer stages read in place) with the RTL; gates 249 open and 859 closed in all, 95 of 277 gates both open and closed
   reset state: PASS, every output known from core cycle 400 to 9400 after rst_n rises, 1 hyperframe starts
   clock_spread: core_clk 2.624 to 2.890 ns, spread 0.266 ns; eth_rx_clk 1.927 to 2.033 ns, spread 0.106 ns; cpri_clk 0.692 to 0.701 ns, spread 0.009 ns; passed
   sign-off verdict: OPEN

The peak span of ``make ir-peak`` (basic frames 2404 to 2981 of the workload run, 150.5 us) draws 33.74 mW in the router's count, 16.13 mW of it in the core grid (flip-flops 5.28, clock network 8.84, logic 1.85, SRAMs 0.15, pads 17.61 mW). At 1.25 times it the static drop is 2.647 mV (0.221%) on VDD, at ``clkbuf_3_5_0__01022_``, and 3.063 mV (0.255%) on VSS, at ``clkbuf_leaf_47__01022_``. ``make ir-peak`` wrote the maps in ``doc/`` anew, ``make handoff`` the pinout table and ``make scan-table`` the chain table, each naming commit 22c9a40.

Verdict of ``signoff run --release`` (19:43:13 to 21:49:23, 6 jobs): SIGNOFF FAIL, 28 checks passed, and ``routing`` failed on the same top-layer item alone, since a release counts no pending row. Its mutant check, on the bench of ``tb/`` alone as at every release, caught 28 of 30 over all modules with 17 and 25 proved equivalent, and 16 of 20 in control logic; coverage was the same as in ``make signoff``. Its ``record`` check compared the run's figures with those that ``make signoff --record`` had written to ``runs/signoff.csv`` and found all 18 within their bounds.

.. code-block:: text

   PASS  mutants      all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
                      control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   FAIL  routing      5 of 6 items passed: top_layer: 65 nets above TopMetal1: bist_start on TopMetal2 at 2199.000 1595.000 um, ...
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL gilmer_fhb (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

``make check-cases`` (21:28:39 to 21:39:22, 643 s): ``check-cases: 24 passed, 3 failed``. The three misses failed their check with another first line than the case expected, so each was counted as a miss:

.. code-block:: text

   scan_capture_closed: scan-capture on scan_capture_closed/gate_closed.v, the final netlist with the enable of the parser's stage B gate tied low (83 s)
     MISS, the check failed without "scan capture: pattern 0 \(density 0\.5\): [0-9]+ chain flops and [0-9]+ flops off the chains compared, [1-9][0-9]* differ":
   short_frame_rma: short-frame on short_frame_rma/rtl, the RTL with tests/short_frame/keep_short_rma.patch, whose RMA unit carries out a write whose frame ends before its data (29 s)
     MISS, the check failed without "^ERROR at cycle [0-9]+: an RMA write one beat short changed the control words":
   mutant_overflow: short-frame on mutant_overflow/rtl, the RTL whose Ethernet edge never toggles its overflow flag (survivor 12) (31 s)
     MISS, the check failed without "^ERROR at cycle [0-9]+: basic frame [0-9]+ .*IQ bits differ":

The tied stage B gate showed its differing flops in pattern 2 (density 0.75) on this layout, where the case's line asked for pattern 0 at density 0.5. The two short-frame cases were written before the SRAM pin checker joined the bench, and the checker now fails them at the control-word SRAM's and bank 0's pins before the read-back and the IQ comparison, while the target shows only the first three errors. The expected lines were corrected after the release commit, to take any pattern and density and either first error, and the three cases, run again on the flow build of 0d7dcc4, whose final DEF is byte for byte the release run's, failed with ``scan capture: pattern 2 (density 0.75): ... 21 differ``, ``ERROR at cycle 71076: control-word SRAM port A write of word 0 at 578412.419 ns without a request that writes it`` and ``ERROR at cycle 59855: bank 0 port A write of word 121 at 487095.921 ns: data 1b02f78c is no payload word of a frame sent since reset that has not been written``. The other lines are in the sign-off manual's table of bad inputs.

Not run in this release run: the new bench phases ``reopen`` and ``stale_descriptor``, which came after the release commit, and ``make power-by-unit``, which was run afterwards on the release build and gave the group figures of the README.
