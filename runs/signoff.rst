========
Sign-off
========

Two whole sign-off runs were made on routed layouts of the final stage. The second, on the flow with the cell region over the whole core, fails on four checks, and the own checks pass on it.

First whole run
---------------

The first whole sign-off ran on the routed layout that the stages after detailed placement had written into ``build/flow`` (DEF sha256 ``dd008703...``), with the 968 um cell region, the SRAM clock pins 0.15 ns ahead and the spare groups of the first spare stage. The GDS came from ``make gds`` with the kit's metal fill and the project's Activ and GatPoly fill (commit fdb42b4), not yet with the Metal5 gap fill. The command was ``signoff run signoff/gilmer_fhb.toml -j 8 --out build/signoff/full --record`` at commit 2a50154, and it took 51 minutes, 47 of them in DRC.

The verdict was SIGNOFF FAIL, with 16 checks passed, 13 failed and 5 not applicable.

.. code-block:: text

   SIGNOFF FAIL gilmer_fhb (not signed off): 16 passed; failed: bench, coverage, mutants, gatesim, equiv,
   rtl, structure, crossings, routing, power, ir, drc, parasitics; not applicable: frozen, rebuilt, levels,
   faults, record

Every timing check passed. The worst slack in each mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow 1.08 V, 125 C
     - +0.584
     - +0.325
   * - func
     - typical 1.20 V, 25 C
     - +3.507
     - +0.188
   * - func
     - fast 1.32 V, -40 C
     - +3.660
     - +0.109
   * - shift
     - slow
     - +1.877
     - +0.325
   * - shift
     - typical
     - +4.151
     - +0.188
   * - shift
     - fast
     - +5.378
     - +0.109
   * - mbist
     - slow
     - +0.584
     - +0.325
   * - mbist
     - typical
     - +3.507
     - +0.188
   * - mbist
     - fast
     - +3.660
     - +0.109

The failures fall into four classes.

Netlist. The spare stage named each group's tie cells and their nets alike (``spare_0_0_tie0`` is both), and Yosys stops on the second of the two names. rtl, structure, equiv, crossings, power, ir and the gate simulation of the final netlist could therefore not run, and the parasitics of the 122 spare tie nets were not found by name.

.. code-block:: text

   error run: yosys exited with 1: .../layout/final.v:167939: ERROR: Cannot add cell `\spare_0_0_tie0'
         because a signal with the same name was already created at .../layout/final.v:38657.7-38657.21!
   fail slow_1p08V_125C: 122 of 47341 loaded nets have no or partial parasitics (unrouted or open?):
         spare_0_0_tie0, spare_0_0_tie1, spare_0_2_tie0, spare_0_2_tie1, spare_0_4_tie0 and 117 more

Bench. The test ``slip`` failed with two errors on the RTL, so coverage and mutants, which need every test to pass first, could not run, and the gate simulation of the synthesized netlist failed the same test from every start state.

.. code-block:: text

   fail run/test=slip: BENCH FAIL: 2 errors in test slip, after: [61339] counters: frames 42 dropped 0
         errored 0 late 0 duplicate 0 rma_dropped 0 slips 2 committed 0

Routing. The routing check counts a port as a net on the port's layer, and the floorplan puts the 65 signal ports on the bond pads' TopMetal2, above the top signal layer TopMetal1. No signal wire runs on TopMetal2 (its wire length is 0).

.. code-block:: text

   fail top_layer: 65 nets above TopMetal1: bist_start on TopMetal2 at 2199.000 1595.000 um, core_clk on
         TopMetal2 at 2300.000 1595.000 um, cpri_clk on TopMetal2 at 2300.000 105.000 um ... and 60 more

DRC. The kit's rules found nothing in the layout itself, and the 1,032 Pad.fR markers where the bond pads meet their pad cells were not counted. The density rules failed in three 800 um windows over the east half of the SRAM rows, where Metal5 covered 23.6 to 24.3%. The kit's fill script leaves Metal5 gaps that are wider than its own pitch over the SRAMs, which carry only the 2.2 um Metal5 straps of the grid and the wires that cross them. Activ (36.49%) and GatPoly (16.73%) met their global minima with the project's front-end fill.

.. code-block:: text

   fail rule/M5Fil.h: 3 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any
         800.0 x 800.0 um2 chip area [%]: 25.00' at (2400.00, 800.00), (2800.00, 800.00), (3200.00, 800.00)
   window_bbox_um : (2400.000,400.000) - (3200.000,1200.000)   ratio_percent : 23.576

LVS, antennas, the grid, placement, macros, clocks, electrical, sdc, constrained, exceptions and goals passed. The run wrote its figures to ``runs/signoff.csv``.

The own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization
     - fail, 55.7% (866,614 um2 of cells on 1,556,356 um2 of free rows of the 968 um region)
   * - spares
     - fail, 2 of 63 tiles without a group, at (355, 555) and (355, 955), whose rows west of the macros were too short
   * - decap
     - pass, 85.8% of the 821,212 um2 left empty after detailed placement
   * - clocks
     - pass, SRAM leads 0.112 to 0.215 ns
   * - GDS
     - pass
   * - scan shift, reset state on the final netlist
     - pass, four chains of 1,932 flops

Fixes after the first run
-------------------------

The flow now names the spare groups' tie nets apart from their cells (``spare_0_0_level0``), takes the cell region over the whole core, removes the rows of the two tiles that could hold no spare group, and leads the SRAM clock pins by 0.7 ns. ``make gds`` adds Metal5 squares of 2.1 um in the gaps that the kit's fill leaves. On the first run's layout that took the three windows from 23.6% to 27.2%, and the lowest Metal5 window anywhere to 27.2%, by the project's own window count on the same 800 um grid with a step of 400 um. The sign-off's DRC has not yet read that GDS.

A second whole run was started by mistake from ``make -n signoff``, whose single recipe line held both the run and a recursive make, so make ran it. The flow and the GDS were rebuilt under it, so it was stopped after 30 minutes, and its partial output is not used. It wrote over the first run's report folder after the figures above had been read from it. The run now stands on a line of its own in the Makefile.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` with ``SIGNOFF_OUT=build/signoff/release`` and 6 threads ran on the layout that the flow of commit 507f6b9 wrote (the cell region over the whole core, the SRAM clock pins 0.7 ns ahead, the spare tie nets named apart, DEF sha256 ``7dbc716d...``) and the GDS that ``make gds`` built at the same commit (sha256 ``1852f483...``). The run took 66 minutes and wrote ``runs/signoff.csv``.

.. code-block:: text

   verdict FAIL: 25 passed; failed: gatesim, rtl, routing, drc; not applicable: frozen, rebuilt,
   levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow 1.08 V, 125 C
     - +0.318
     - +0.320
   * - func
     - typical 1.20 V, 25 C
     - +3.544
     - +0.186
   * - func
     - fast 1.32 V, -40 C
     - +3.715
     - +0.108
   * - shift
     - slow
     - +1.732
     - +0.320
   * - shift
     - typical
     - +4.206
     - +0.186
   * - shift
     - fast
     - +5.616
     - +0.108
   * - mbist
     - slow
     - +0.318
     - +0.320
   * - mbist
     - typical
     - +3.544
     - +0.186
   * - mbist
     - fast
     - +3.715
     - +0.108

The netlist is now read by every check: equiv, structure, crossings, power (58.6 mW) and ir (0.35% drop on the ring sources) pass, and so do the bench, coverage and mutants. The failures fall into four classes.

Logic. The RTL check pairs registers by name, and 939 RTL registers and 835 netlist registers found no partner. Of those it could pair, 220 in ``u_reorder``, ``u_parser``, ``u_rma`` and ``u_seq_window`` were found to differ. Outputs, clocks, resets and macro inputs were proved equal.

.. code-block:: text

   fail registers: 220 of 6895 registers' next states differ from the RTL: u_core.u_parser.ev_drop_format_q,
         u_core.u_parser.format_bad_q, u_core.u_parser.hdr_flow_q[0] ... and 215 more

Gate simulation. The final netlist fails the test ``mbist`` from every start state, where the synthesized netlist passes it and equiv proves the two equal with ``scan_en`` held at 0. Every other test passes on both.

.. code-block:: text

   fail final/test=mbist: fails from seed1, seed2, seed3, ones: BENCH FAIL: 14 errors in test mbist, after:
         ERROR at cycle 51676: response with RMA ID 16 matches no request

Routing. As in the first run, the 65 signal ports on the bond pads' TopMetal2 count as nets above TopMetal1. The router's checker found no violation, and no signal wire runs on TopMetal2.

DRC. The Metal5 gap fill had placed its squares where they fitted best, off the 5 nm grid, and the deck found 1,764 of them. Everything else was clean, density included: Activ 36.48%, GatPoly 16.84%, and every metal above its window minimum. The fill tiles now start from the die's origin (commit ba87dd5), which puts every fill placement on the grid by the project's own count, and on this run's layout leaves the lowest Metal5 window at 25.9%. The kit's density deck, run alone on that GDS, found nothing (Activ 36.00%, GatPoly 15.81%), but the sign-off's DRC has not read it.

.. code-block:: text

   fail rule/metal5_filler_Offgrid: 1764 of '3.1 metal5_filler_Offgrid: metal5_filler layer is Offgrid
         (All features are on a drawing grid of 5 nm)' at (3895.60, 1457.99) ... and 1761 more

The own checks on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization
     - pass, 52.2% (843,981 um2 of cells on 1,616,384 um2 of free rows of the 987 um region)
   * - spares
     - pass, 61 of 61 tiles with rows hold a group, 0.88% of the cell area
   * - decap
     - pass, 88.4% of the 819,592 um2 left empty after detailed placement
   * - clocks
     - pass, SRAM leads 0.709 to 0.813 ns (planned 0.7), ``core_clk`` 2.34 to 2.52 ns from its pad
   * - GDS
     - pass

.. list-table:: First run against release run
   :header-rows: 1

   * - figure
     - first run
     - release run
   * - checks passed, failed
     - 16, 13
     - 25, 4
   * - worst setup, hold (ns)
     - +0.584, +0.109
     - +0.318, +0.108
   * - placed cells, cell area (um2)
     - 47,407, 866,614
     - 46,245, 843,981
   * - utilization of the cell region
     - 55.7%
     - 52.2%
   * - DRC markers counted
     - 3 (Metal5 density)
     - 1,764 (Metal5 fill off grid)

Not checked: the kit's extra rules (``extra_rules = false`` over 10,000 cells), the inside of the kit's pads and SRAMs, which the decks take as black boxes, and the antenna rules of the bond pads and output pads, whose LEF has no gate area.
