===========================
Slits in the supply feeds
===========================

Release 1.4's layouts of both parts (tag ``v1.4``, routed DEFs ``c2f3a8e5...`` and ``9e9707c4...``) break two of the kit's extra rules, which the sign-off levels had left out:

.. code-block:: text

   Slt.c.TM1: Max. TopMetal1 width without requiring a slit = 30.00
   Slt.c.TM2: Max. TopMetal2 width without requiring a slit = 30.00

Fault and cause
===============

The core ring takes its supply from the north and south supply pads through a feed of each pad's own (floorplan manual, Power grid). ``flow/pdn.tcl`` drew each feed as one plate as wide as the pad's pin and as long as the way to the ring wire: a TopMetal2 plate of 65 x 54.8 to 57.6 um from each VDD pad, and a TopMetal1 plate of 52.9 to 60.9 x 51.3 to 54.1 um from each VSS pad, beside narrower parts past the VDD straps. The kit's extra deck (``sg13g2_maximal.drc``) refuses TopMetal1 or TopMetal2 that is wider than 30 um both ways and holds no slit, which is eight places on each part: one VDD and one VSS pad on the south row, three of each on the north row. Both levels set ``extra_rules = false`` in ``[decks]``, so the sign-off's drc ran the kit's main deck alone, and passed.

The kit's extra deck, flat and on one thread, on a cut of 400 x 410 um of the base part's GDS from commit 704a744 (x 1,300 to 1,700 um, y 1,290 to 1,700 um, the north row's westernmost VDD and VSS pads) gave one marker of each rule, on the two plates (274 s):

.. code-block:: text

   Slt.c.TM1  (1471.1,1345.9;1532,1400)
   Slt.c.TM2  (1358.5,1360.9;1423.5,1418.5)

Mend
====

Commit 536d861 draws each feed as fingers of at most ``FEED_FINGER_WIDTH`` (20 um), 3 um apart, on release 1.4's base (``RELEASE14_FEED_FINGER_WIDTH``) and on the derivative (``DEEP_FEED_FINGER_WIDTH``). A VDD feed is three fingers of 19.67 um; the wide part of a VSS feed is three fingers of 15.6 to 18.3 um, each with its own TopVia2 arrays where it crosses the ring, and its part beyond a VDD strap (12.1 to 14.9 um) stays whole. The 3 um between fingers is above the spacing of both metals (1.64 um on TopMetal1, 2.0 um on TopMetal2). The kit recommends 5 um between TopMetal2 lines wider than 5 um that run side by side for more than 50 um (TM2.bR); the slits between VDD fingers run 47.6 um (north) and 44.8 um (south), from the ring wire to the pad's edge, where the fingers join again. Release 1.2's frozen flow sets no finger width and keeps its plates: its final DEF, rebuilt by ``make final THREADS=8`` after the change, still has ``609e9ecf...``.

Commit aa3c5c3 sets ``extra_rules = true`` on both levels of release 1.4 (``signoff/gilmer_fhb_release14.toml``, ``signoff/gilmer_fhb_deep.toml``), so that their drc runs the kit's extra deck beside its main deck. The same cut of the new GDS gave no marker of either rule. Both cuts, old and new, gave the same other markers: along the cut's edges, where cells are clipped, and the recommended pad rules Pad.d1R (11) and Pad.kR (456) at the bond pad, which the sign-off takes as a black box.

Runs
====

On a new build machine (empty build folder), in the development folder at commit aa3c5c3 with no other change:

.. code-block:: text

   make release14-gds THREADS=8 and make deep-gds THREADS=8 at 704a744   16:46 to 17:16  (DEFs c2f3a8e5... and 9e9707c4..., as released)
   make release14-gds THREADS=8                                          17:11 to 17:24  (from the power grid on)
   make deep-gds THREADS=8                                               17:16 to 17:44
   make release14-signoff THREADS=8                                      17:30 to 19:41
   make deep-signoff THREADS=6 (beside it)                               17:45 to 20:12
   make final THREADS=8 (release 1.2's frozen flow)                      19:20 to 19:24  (DEF 609e9ecf...)
   make release14-/deep- layout_image, scan-table, handoff, ir-peak      19:45 to 20:30  (the derivative's at 9bb9cb4, which adds the base's views alone)
   make release14-check-cases THREADS=6, make deep-check-cases THREADS=4 after the sign-offs

Routed DEFs: ``bef038c39a35541b56a1b826b8c61b3c32057d105823083168e2b7517cc4372b`` (base), ``408df14423660cc2c02a789d09ac08180df82624c5b6faea60b7284e2d710280`` (derivative). Their placements differ from release 1.4's in a few cells (41,988 routed cells on 865,238 um2 against 865,233; 48,195 on 934,249 um2 against 48,186 on 934,186).

Verdicts (``build/signoff/release14``, ``build/signoff/deep``), with drc on the main and the extra deck:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7345 s
           note: not counted: 1032 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF OPEN gilmer_fhb_release14 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 6746 s
   SIGNOFF OPEN gilmer_fhb_deep (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

``routing`` is open on the top-layer item alone, the 'tool:' rows of ``signoff/pending``. ``record`` passed on both levels against the rows that release 1.4's release run wrote into ``runs/signoff.csv``; the rows were not renewed.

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
     - 0.161% (1.93 mV)
     - 0.180% (2.16 mV)
   * - peak span and drop at 1.25 times it (``make ...-ir-peak``)
     - 33.70 mW (16.10 mW core grid); 0.240% VDD, 0.216% VSS
     - 34.92 mW (17.32 mW core grid); 0.272% VDD, 0.238% VSS
   * - mutants, coverage
     - 27 of 30, 20 of 20; 98.92% lines, 96.90% branches
     - 29 of 30, 19 of 20; 98.93% lines, 97.21% branches
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - cells at synthesis, routed cells (fill and decap aside)
     - 30,910; 41,988 on 865,238 um2
     - 33,574; 48,195 on 934,249 um2
   * - utilization, spares, decap
     - 53.32%, 73 of 73 tiles (1.03%), 84.9%
     - 53.35%, 86 of 86 tiles (1.12%), 82.1%
   * - clock spreads ``core_clk``, ``eth_rx_clk``, ``cpri_clk`` (bars 0.3, 0.110, 0.011 ns)
     - 0.224, 0.097, 0.003 ns
     - 0.274, 0.099, 0.004 ns

Every own check passed on both parts, the derivative's clock spread among them: ``core_clk`` spreads 0.274 ns on this layout, against 0.321 ns on release 1.4's. Nothing in the flow's clock steps changed; the feeds changed the power grid's shapes outside the core, and the placement and trees that followed came out a little different. The mutant survivors are those of release 1.4's release run: 20, 25 and 27 on the base level, 20 and control survivor 101 on the derivative's. ``make release14-check-cases`` saw all 24 of the base level's own checks fail on their bad inputs made from this build (578 s), and ``make deep-check-cases`` all 22 of the derivative's (378 s).

What this does not cover
========================

- ``signoff run --release`` was not run on either level, and these runs were made in the development folder, not in a clean clone; tag ``v1.4`` still holds the layouts with whole plates.
- Release 1.2's layout (``make final``, tag ``v1.2``) and ECO 2 on it (tag ``v1.3``) keep the whole plates, so they break Slt.c.TM1 and Slt.c.TM2 at the same eight places; their levels (``signoff/gilmer_fhb.toml``, ``signoff/gilmer_fhb_eco2.toml``) still leave the extra deck out.
