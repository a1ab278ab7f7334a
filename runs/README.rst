====
Runs
====

Each run that decided something has a record beside this table. Slack is the worst setup slack of ``core_clk`` at the slow corner (1.08 V, 125 C) with 5% derates and the specified uncertainty; before the clock tree the clocks are ideal and wires are estimated from placement. Area is standard-cell area without pads and SRAMs. Runs use 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - first synthesis
     - 11d98c6
     - synthesis
     - met by the synthesis estimate
     - 
     - not run
     - not run
     - not run
     - 51,234
     - 871,900
   * - first placement of the real core
     - 11d98c6
     - detailed placement
     - not recorded
     - 
     - not run
     - not run
     - not run
     - 63,578, of which 9,296 tie cells
     - 82% of an 851 um cell region
   * - area cuts
     - 90ac30b
     - synthesis
     - met by the synthesis estimate
     - 
     - not run
     - not run
     - not run
     - 39,073
     - 665,961
   * - placement with scan and grouped ties
     - f38c5cc
     - detailed placement
     - +0.53 (with the scan inputs unconstrained)
     - 0
     - not run
     - not run
     - not run
     - 44,548
     - 819,418
   * - placement with the committed constraints
     - 405452a
     - detailed placement
     - -0.18
     - -0.18
     - not run
     - not run
     - not run
     - 44,548
     - 819,418
   * - placement at 16 reorder slots
     - 8e70578
     - detailed placement
     - +0.52
     - 0
     - not run
     - not run
     - not run
     - 43,453
     - 802,716
   * - routing with the draft stages
     - 8b3221d
     - global route
     - +0.46 (global-route estimate)
     - 0
     - +0.09
     - 1,525 tracks on 821 gcell edges
     - 0 (trial detailed route)
     - 47,118
     - 859,160
   * - reserves cut, trunk moved
     - b6b6b3f
     - detailed route and routed repair
     - -0.060 at sign-off (+0.065 by the flow's extraction)
     - -0.255 at sign-off
     - +0.107 at sign-off
     - 1 track on 1 gcell edge
     - 0
     - 46,703 at global route, and 77,609 decap and fill cells
     - 853,298 at global route
   * - routed, scan_en tree kept, 0.2 ns setup margin
     - 1531b0d
     - final DEF and netlist
     - +0.584 at sign-off, every mode and corner
     - 0
     - +0.109 at sign-off (fast)
     - 1 track on 1 gcell edge
     - 0
     - 47,407, and decap and fill
     - 866,614
   * - pad nets left out, same routes
     - 193b3f9
     - routed repair on the routes of 21d2003
     - -0.041 at sign-off, func and mbist slow (+0.272 by the flow's extraction)
     - -0.057 at sign-off
     - +0.109 at sign-off (fast)
     - as on 21d2003
     - 0
     - 47,100, and decap and fill
     - 861,475
   * - margin 0.4, same routes
     - 4cc70b0 (routed repair only)
     - routed repair on the routes of 21d2003
     - +0.152 at sign-off (+0.485 by the flow's extraction)
     - 0
     - +0.109 at sign-off (fast)
     - as on 21d2003
     - 0
     - 47,100, and decap and fill
     - 861,486
   * - strips removed, pad nets left out
     - 539456f
     - final DEF and netlist, hand-off views
     - +0.029 at sign-off, every mode and corner (+0.328 by the flow's extraction)
     - 0
     - +0.104 at sign-off (fast)
     - 1 track on 1 gcell edge
     - 0
     - 46,988, and decap and fill
     - 860,552
   * - margin 0.4
     - 4cc70b0
     - final DEF and netlist, hand-off views
     - +0.061 at sign-off, every mode and corner (+0.425 by the flow's extraction)
     - 0
     - +0.103 at sign-off (fast)
     - 1 track on 1 gcell edge
     - 0
     - 47,701, and decap and fill
     - 866,605
   * - whole core, same stages
     - afb2a4b
     - final DEF and netlist
     - +0.084 at sign-off, func and mbist slow (+0.427 by the flow's extraction)
     - 0
     - +0.109 at sign-off (fast)
     - 2 gcell edges over the adjusted capacity
     - 0
     - 47,020, and decap and fill
     - 856,547, 53.0% of the whole core's free rows
   * - lead trials at the clock tree
     - afb2a4b, SRAM lead 0.7, 0.9 and 1.1 ns
     - clock tree, on the placement of "whole core, same stages"
     - +1.115, +1.133, +0.256 (placement estimate)
     - 0
     - +0.100, +0.100, +0.101 (fast, placement estimate)
     - not run
     - not run
     - 45,008, 44,546, 44,471
     - 830,640, 830,730, 831,380
   * - corner RC on the same routes
     - ad975eb (routed repair only)
     - routed repair on the routes of "whole core, same stages"
     - +0.052 by the flow at 1.12 times the capacitance (-0.741 before the repair)
     - 0
     - +0.098 by the flow (fast)
     - as in "whole core, same stages"
     - 0
     - not recorded
     - not recorded
   * - SRAM lead 0.7, hold margin 0.05
     - ad975eb, hold margin 0.05 ns
     - final DEF and netlist
     - +0.419 at sign-off, func and mbist slow (+0.206 by the flow)
     - 0
     - +0.071 at sign-off (fast)
     - 1 gcell edge over the adjusted capacity
     - 0
     - 46,246, and decap and fill
     - 843,050, 52.2%
   * - SRAM lead 0.7, corner RC
     - ad975eb
     - final DEF and netlist
     - +0.318 at sign-off, func and mbist slow (+0.054 by the flow)
     - 0
     - +0.108 at sign-off (fast)
     - 1 gcell edge over the adjusted capacity
     - 0
     - 46,245, and decap and fill
     - 843,981, 52.2%
   * - first whole sign-off
     - 2a50154, GDS of fdb42b4
     - final DEF, GDS, whole sign-off (FAIL)
     - +0.584 at sign-off, func and mbist slow
     - 0
     - +0.109 at sign-off (fast)
     - not recorded
     - 3 Metal5 density windows; layout clean
     - 47,407, and decap and fill
     - 866,614, 55.7% of the 968 um region

   * - whole sign-off of the whole-core layout
     - 507f6b9
     - final DEF, GDS, whole sign-off (FAIL on gatesim, drc, rtl, routing)
     - +0.318 at sign-off, func and mbist slow
     - 0
     - +0.108 at sign-off (fast)
     - 1 track on 1 gcell edge
     - 1,764 off-grid Metal5 fill squares; router 0
     - 46,245, and decap and fill
     - 843,981, 52.2% of the whole core

   * - second whole sign-off, same layout
     - ca4f31e
     - final DEF, GDS, whole sign-off (every check met but the top-layer item, which is open; three stale pending rows failed)
     - +0.318 at sign-off, func and mbist slow
     - 0
     - +0.108 at sign-off (fast)
     - 1 track on 1 gcell edge
     - 0 outside the pads' black boxes; router 0
     - 46,245, and decap and fill
     - 843,981, 52.2% of the whole core

   * - gated FIFO words, whole sign-off
     - 2172fb9
     - final DEF, GDS, whole sign-off (FAIL on clocks: eth_rx_clk port skew 0.503 ns; record)
     - +0.212 at sign-off, func and mbist slow
     - 0
     - +0.105 at sign-off (fast)
     - 0
     - 0 outside the pads' black boxes; router 0
     - 45,837, and decap and fill
     - 887,915, 52.2% of the whole core

   * - port registers buffered
     - tree of 2172fb9 with the port-register buffers of 411d639
     - final DEF, GDS, sign-off clocks, slack and electrical
     - passed
     - 0
     - passed
     - 0
     - router 0
     - not recorded
     - not recorded

   * - ECO setup 0.25
     - as above, routed repair at 0.25 ns of setup margin
     - final DEF, GDS, sign-off clocks, slack, electrical and corners
     - +0.834 at sign-off
     - 0
     - +0.097 at sign-off (fast)
     - 0
     - router 0
     - 46,260
     - 892,763, 52.5% of the whole core

   * - ECO hold 0.11
     - as above, and hold repair at 0.11 ns
     - final DEF (not taken)
     - +0.635 in the flow's view
     - 0
     - +0.136 in the flow's view (fast)
     - 0
     - router 0
     - 47,968, 1,885 hold buffers
     - 905,444, 53.3% of the whole core, over the 53%

   * - recorded whole sign-off
     - 411d639 (record committed as 77512d6)
     - final DEF, GDS, whole sign-off with ``--record`` (OPEN on the top-layer item alone)
     - +0.836 at sign-off, func and mbist slow
     - 0
     - +0.105 at sign-off (fast)
     - 0
     - 0 outside the pads' black boxes; router 0
     - 46,260, and decap and fill
     - 892,763, 52.5% of the whole core

   * - release run (release 1.0)
     - 77512d6, fresh clone, empty build folder
     - final DEF, GDS, whole sign-off with ``--record`` (OPEN on the top-layer item alone), ``--release`` beside it, hand-off, IR at the peak, own checks
     - +0.836 at sign-off, func and mbist slow
     - 0
     - +0.105 at sign-off (fast)
     - 0
     - 0 outside the pads' black boxes; router 0
     - 46,260, and decap and fill
     - 892,763, 52.5% of the whole core

   * - power analysis of release 1.0
     - 368c1bf, on the release run's build of 77512d6
     - workload run on the RTL and the flattened elaboration, power tables of sign-off and the peak span
     - not run
     - 
     - not run
     - not run
     - not run
     - 46,260, unchanged
     - 892,763, unchanged
   * - release 1.1 RTL, subtrees as built
     - d7e8421
     - final, and sign-off's power, slack, clocks and electrical checks
     - +0.546
     - 0
     - +0.088
     - not run
     - 0 (router)
     - 41,213
     - 902,189, 53.3% of the whole core
   * - release 1.1 RTL, subtrees held at sg13g2_buf_8
     - ed99d95
     - final, and the whole sign-off; gatesim failed on the final netlist's sync run (no verdict in 20 minutes), and the run was stopped in mutants
     - slack check passed, figures not read
     - 0
     - slack check passed
     - not run
     - 0 (sign-off)
     - 41,339
     - 865,901, 51.2% of the whole core
   * - release run (release 1.1)
     - 1f4dc63
     - GDS, whole sign-off, hand-off, IR maps, scan table, check-cases
     - +0.398
     - 0
     - +0.087
     - none
     - 0 (sign-off)
     - 41,619 placed, 41,339 fill and decap aside
     - 865,901, 51.2% of the whole core
   * - release run (release 1.1), repeated
     - f42b66a
     - GDS, whole sign-off with the extra bench, --release, hand-off, IR maps, scan table, check-cases; the same layout as at 1f4dc63
     - +0.398
     - 0
     - +0.087
     - none
     - 0 (sign-off)
     - 41,619 placed, 41,339 fill and decap aside
     - 865,901, 51.2% of the whole core
   * - slew bound, 255-row region (run 8 of the clock spread record)
     - 0d7dcc4
     - routed; sign-off slack, clocks, electrical, corners and parasitics
     - +0.386
     - 0
     - +0.090
     - none
     - 0 (router)
     - 41,065 fill and decap aside
     - 860,144, 53.0% of the 255-row region
   * - release run (release 1.2)
     - 22c9a40
     - GDS, whole sign-off, --release, hand-off, IR maps, scan table, check-cases; the layout of run "slew bound"
     - +0.386
     - 0
     - +0.090
     - none
     - 0 (sign-off)
     - 41,065 fill and decap aside
     - 860,144, 53.0% of the 255-row region
   * - ECO 2, development build
     - ccd3454 to 818aa77
     - ECO on release 1.2's routed database, GDS, sign-off without the long checks, own checks, bad inputs
     - +0.386
     - 0
     - +0.090
     - none
     - 0 (router)
     - 41,065 fill and decap aside, 10 spare cells rewired
     - 860,144, 53.0% of the 255-row region
   * - release run (release 1.3, ECO 2)
     - 818aa77
     - both levels: GDS, whole sign-off, ECO level's --release, ECO hand-off, IR maps, scan table, check-cases
     - +0.386
     - 0
     - +0.090
     - none
     - 0 (sign-off)
     - 41,065 fill and decap aside, 10 spare cells rewired
     - 860,144, 53.0% of the 255-row region
   * - release 1.4 base, development runs 1 to 10
     - 51f0c16 to fa6148e
     - GDS, sign-off slack and electrical, own clock spread; late banks, CPRI box, second spread round
     - +0.456 to +0.333
     - 0
     - +0.064 to +0.068
     - none
     - 0 (router)
     - 41,988 fill and decap aside (run 10)
     - 865,233, 53.32% of the 255-row region (run 10)
   * - release 1.4 derivative, development runs
     - 51f0c16 to fa6148e
     - GDS, sign-off slack and electrical, own clock spread
     - +0.092 to +0.370
     - 0
     - -0.048 to +0.100
     - none
     - 0 (router)
     - 48,186 fill and decap aside (last run)
     - 934,186, 53.35% (last run)
   * - release run (release 1.4, base)
     - fa6148e, DRC again at 92f7299
     - GDS, whole sign-off, own checks, hand-off, IR maps, scan table, check-cases
     - +0.333
     - 0
     - +0.068
     - none
     - 1 density window (sign-off), 0 after 92f7299's fill
     - 41,988 fill and decap aside
     - 865,233, 53.32% of the 255-row region
   * - release run (release 1.4, derivative)
     - fa6148e
     - GDS, whole sign-off, own checks, hand-off, IR maps, scan table, check-cases
     - +0.370
     - 0
     - +0.100
     - none
     - 0 (sign-off)
     - 48,186 fill and decap aside
     - 934,186, 53.35% of the cell region
   * - slit feeds (release 1.4, base)
     - aa3c5c3, development folder
     - GDS, whole sign-off with the kit's extra deck, own checks, hand-off, IR maps, scan table, check-cases
     - +0.333
     - 0
     - +0.068
     - none
     - 0 (sign-off, main and extra deck)
     - 41,988 fill and decap aside
     - 865,238, 53.32% of the 255-row region
   * - slit feeds (release 1.4, derivative)
     - aa3c5c3, development folder
     - GDS, whole sign-off with the kit's extra deck, own checks, hand-off, IR maps, scan table, check-cases
     - +0.370
     - 0
     - +0.100
     - none
     - 0 (sign-off, main and extra deck)
     - 48,195 fill and decap aside
     - 934,249, 53.35% of the cell region

Records
=======

- ``first_synthesis.rst``: the first synthesis of the whole RTL, the area cuts that followed and the size of the cell region.
- ``scan_and_reset_checks.rst``: the scan shift and reset-state simulations on the placed netlist, and the bad inputs they were seen to fail on.
- ``scan_capture.rst``: the scan capture simulation on release 1.1's routed netlist, every flop compared with the RTL after captures through open and closed gates, and its three bad inputs.
- ``placement.rst``: the first placements, tie cells, scan, the placed timing and the equivalence proof.
- ``routing.rst``: SRAM read registers, clock trees, the global-route overflow in the centre gap of row B, and the first sign-off of the routed design.
- ``spare_tiles.rst``: the two tiles west of rows A and B that could hold no whole spare group, and the rows removed there.
- ``pad_net_extraction.rst``: the 1.5 pF that extraction put on every pad net, and the SPEF of the routed repair without it.
- ``handoff_views.rst``: the hand-off views of the release run and their read-back.
- ``ir_peak.rst``: the peak span of the workload, its power, and the static drop of each rail at 1.25 times it, on the release run's database.
- ``signoff.rst``: the whole sign-off runs, their failures by class, the worst slack in every mode and corner, and the own checks.
- ``cell_area.rst``: the cell region over the whole core, the cell area added after placement, the lead of the SRAM clock pins and the routed repair on sign-off's RC corners.
- ``short_frame.rst``: the bench run of frames one beat short, written as the failing test of a change and passing on release 1.0's RTL and routed netlist, so that nothing was changed.
- ``release_signoff.rst``: the whole sign-off runs of the layout with the cell region over the whole core, the rebuild after the review at freeze and the release run, their figures and what followed each failure. ``signoff.csv`` holds the figures that the recorded run wrote and the release run wrote again (written by the sign-off command's ``--record``).
- ``power_analysis.rst``: the gate probe, the change share of every register of release 1.0 in the workload run, its power by unit in sign-off's count and the peak span's, and the projected saving of a clock gate on each bank against the 38.7 mW target.
- ``clock_trees.rst``: the gated banks balanced in their domain's tree, against release 1.0's trees, and the subtree buffers held to ``sg13g2_buf_8``.
- ``release_proof.rst``: the proof of release 1.1's synthesized netlist against release 1.0's, with its renames, cuts and bad input.
- ``power_banks.csv``: every gated bank of release 1.1 with its clock, gates, flip-flops, share of open cycles in the workload run and RTL enable (written by ``make bank-table``).
- ``release_1_1.rst``: the release run of release 1.1, its sign-off, own checks and bad inputs.
- ``release_1_2.rst``: the release run of release 1.2, its sign-off and release verdicts, own checks and bad inputs.
- ``clock_spread_region.rst``: the clock trees on the 255-row cell region of release 1.2, and the second pass of the routed repair that delays the early leaf nets.
- ``eco2.rst``: ECO 2 on release 1.2's database, the failing lines on release 1.2's RTL, the framer fault that its runs found, the spares used, the routing that keeps the upper layers, and the masks that change.
- ``deep_first_pass.rst``: the derivative gilmer_fhb_deep's first full pass: rebuilt digests of release 1.2 and ECO 2, outline, cells, read path, sign-off verdict with failing items by class, own checks, congestion and picture.
- ``deep_ir_peak.rst``: the derivative's peak span with its rings in the banks' upper words, its power, and the static drop of each rail at 1.25 times it, with the bad inputs of the bank count and the limit.
- ``release_1_3.rst``: the release run of release 1.3, both levels' sign-off verdicts, the ECO level's own checks, masks and bad inputs.
- ``deep_closure.rst``: the derivative's closure: the CPRI domain in one box under its pads, the SRAM lead held on the routes, hold repair left to the clock tree and the routes, the development runs, each SRAM's lead and read, hold buffers by class and the own checks.
- ``release_1_4.rst``: release 1.4, its three mends with the failing lines on release 1.3's RTL, the new layouts of both parts with their development runs (late gated banks, the CPRI box beside the map SRAM, the second spread round), the release run, both levels' sign-off verdicts, own checks, IR at the peak and bad inputs.
- ``slit_feeds.rst``: the kit's slit rules (Slt.c.TM1, Slt.c.TM2) that release 1.4's supply feeds broke, the cut that shows them, the feeds drawn as fingers, and both parts laid out and signed again with the kit's extra deck in drc.
