=========
Floorplan
=========

The die is pad-limited. Its width is set by the 43 pads of the south row, and its height by the memory stack and the cell region that the core must hold. The cell region lies against the south pad row and spans the core width. The twelve SRAMs sit in three rows inside it, with a channel for the reorder logic between the two bank rows and a region for the framer east of them. The cell region holds the lower 255 of the core's 261 rows, the six rows above it take decap, and decap also fills the rows that the cells leave empty.

The floorplan is built by ``flow/floorplan.tcl`` and the power grid by ``flow/pdn.tcl``. Their numbers are in ``flow/settings.tcl``. Every position is computed from these numbers and from the sizes of the cells as read from LEF, and every object is found by its master name or instance name. All coordinates below are in um from the die's lower left corner.

Die and pad ring
================

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - pad cell (``sg13g2_IOPad*``), width x depth
     - 80 x 180
   * - corner cell (``sg13g2_Corner``)
     - 180 x 180
   * - bond pad outside each pad cell (``bondpad_70x70``)
     - 70
   * - seal ring allowance outside the bond pads
     - 70

The pad cells therefore start 140 um inside the die edge, and the core side of the ring lies 320 um inside it. The south row needs 43 x 80 = 3,440 um between the corners. The die width is 2 x (70 + 70 + 180) + 3,440 + 20 = 4,100 um. The 20 um left over in the south row go into the five gaps on both sides of the four supply pads, 4 um each, and the other pads of that row abut. The north row (34 pads) is spread evenly with 21 um gaps, and the east and west rows (4 pads each) with 148 um gaps. IO fillers close every gap, so the ring's supply rails run round the die.

The die height of 1,700 um leaves 1,060 um inside the pad cells. The macro stack needs about 830 um of it (see below), and the cell region at the target utilization needs 964 um of the core's 987 um (see Cell region height). The die is 2.41 times wider than tall.

The pads follow the pinout of the specification, west to east on the north and south rows and south to north on the east and west rows. The order is listed in ``flow/settings.tcl``, and the floorplan stops if the ``u_pad_*`` instances of the netlist differ from that list. The design's ports are placed on the bond pads, on TopMetal2.

Core
====

Between the pad cells and the core there are 35 um for the core ring. From the core outwards these hold a 4 um gap, the VSS ring wire (10 um), a 5 um space, the VDD ring wire (10 um) and 6 um of clearance to the pad cells. The core box is snapped inwards to the placement grid of 0.48 x 3.78 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - (355.20, 355.32) to (3,744.96, 1,341.90)
   * - core size
     - 3,389.76 x 986.58 um, 261 rows
   * - cell region
     - 255 rows, (355.20, 355.32) to (3,744.96, 1,319.22)
   * - decap band above it
     - 6 rows, 22.68 um

SRAM pins and orientation
=========================

The SRAM LEF views put every signal pin on the macro's lower edge (y = 0 in the macro) on Metal2. The supply pins are vertical Metal4 stripes. ``VSS!`` and part of ``VDD!`` run the full height, the rest of ``VDD!`` covers only the periphery next to the pin edge, and ``VDDARRAY!`` covers the array above it. Orientation R0 therefore puts the pins south and MX puts them north.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - signal pins
     - periphery ``VDD!`` from pin edge
     - ``VDDARRAY!`` from pin edge
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 376, Metal2, lower edge
     - 0 to 47.05
     - 53.41 to 219.77
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 372, Metal2, lower edge
     - 0 to 47.05
     - 53.41 to 136.97
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 346, Metal2, lower edge
     - 0 to 38.83
     - 45.47 to 118.78
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.80 x 118.78
     - 106, Metal2, lower edge
     - 0 to 38.83
     - 45.47 to 118.78

After placing the macros, the floorplan measures on which edge each macro's signal pins lie and stops if that is not the planned one.

Macro rows
==========

The macros are found by the unit above their ``u_macro`` instance (``u_bank_0``, ``u_desc_1``, ``u_map_ram`` and so on). From south to north the cell region holds the following.

.. list-table::
   :header-rows: 1

   * - part
     - contents
     - orientation
     - y (um)
     - pins face
   * - south strip
     - Ethernet edge, parser, flow table, tracker, CPRI edge
     -
     - 355.32 to 396.01
     -
   * - row C
     - ``u_desc_0``, ``u_desc_1``, ``u_map_ram``
     - R0
     - tops at 532.98
     - south, to the strip
   * - row A
     - ``u_bank_0`` to ``u_bank_3``
     - MX
     - 544.32 to 764.09
     - north, to the channel
   * - channel
     - bank port registers, scheduler, shift-merge
     -
     - 764.09 to 967.68
     -
   * - row B
     - ``u_bank_4`` to ``u_bank_7``
     - R0
     - 967.68 to 1,187.45
     - south, to the channel
   * - north band
     - RMA and return stream
     -
     - 1,187.45 to 1,341.90
     -

The south strip is 40 um high, rounded up so that row C ends on a row boundary. Row A sits back to back with row C, 11.34 um above it, so the halos of the two rows leave no whole row between them. The channel between the pin edges of rows A and B is at least 200 um and comes out at 203.59 um after rounding.

Each bank row starts 20 um from the core's west edge and has 80 um gaps. The gap follows from the descriptor SRAM, which is 17.34 um wider than a bank. Row C puts ``u_desc_0`` and ``u_desc_1`` under ``u_bank_0`` and ``u_bank_1`` with their west edges aligned, and ``u_map_ram`` under ``u_bank_3`` in the same way. The gap between the descriptors is then 80 - 17.34 = 62.66 um (62.77 um on the site grid), which keeps the minimum of 60 um. It lies under row A's first gap, so the ingress bus runs straight north through rows C and A in all three bank gaps (62.8 um, 62.8 um and 80.1 um wide in row C). The container map reaches 99 um east of the bank rows.

The bank rows end at x = 3,357.65. The east region beyond them is 387 um wide and holds the framer, the CPRI crossing's write side and the MBIST controller. ``u_cw_ram`` sits in it against the core's east edge (20 um margin), R0, with its pin edge at the level of the channel's top, 130.5 um from ``u_bank_7``.

Halos and blockages
===================

Rows within 5 um above or below a macro and within 3 um of its sides are removed. Each macro has its pins on a horizontal edge, so the horizontal edges keep the wider halo for the router's access to the pins. The halos were 10 um all round until the additions after the freeze (see the specification) raised the routed cell area to 55.5% of the free rows, and the narrower halos give 82,600 um2 more rows in the same cell region. A soft placement blockage covers every gap between neighbours in a macro row that is narrower than 150 um, which are the six bank gaps and the gap between the descriptors. Global placement leaves these gaps to the ingress wires, and detailed placement may still use them. A gap narrower than 60 um stops the floorplan. The decap region, where the cell region leaves one, carries a hard placement blockage over its rows, so that decap can be placed there later.

Cell region height
==================

Utilization is the area of the routed standard cells, fill and decap aside, over the free rows of the cell region. The free rows are the region's rows less the macros with their halos and less the strips that the spare stage removes as too narrow for a spare group. The rows under the soft blockages count as free. The own utilization check (``make checks``) and the README count on this basis, and the check holds the figure to 53% within half a point and fails if any standard cell lies above the region.

The height of the region is the setting ``cell_region_height`` (make variable ``CELL_REGION_HEIGHT``), rounded down to whole rows and limited to the core. The region starts at the core's south edge. A hard placement blockage covers the rows above it until the decap stage, which removes the blockage and fills those rows with decap cells and fill. The decap check counts these rows with the rest.

Each row gives 12,813.29 um2 of free rows above row B, and the whole core (261 rows) has 1,699,650 um2 after the spare stage. For a routed cell area A the region needs A / 0.53 of free rows, so it gives up (1,699,650 - A / 0.53) / 12,813.29 rows at the top of the core, rounded to the nearest row. The area that the flow adds after detailed placement (clock trees, hold repair, spare groups and the routed repair, about 12% of the placed area) is why the region is set from the routed cells and not from the placed ones.

.. list-table:: Cell region of release 1.2
   :header-rows: 1

   * - run
     - region
     - routed cells, fill and decap aside
     - free rows (um2)
     - utilization
   * - release 1.1 (release run)
     - 261 rows, whole core
     - 41,619 on 869,457 um2
     - 1,699,650
     - 51.2%
   * - region of 257 rows (setting 972, flow run on release 1.1's RTL)
     - 257 rows, 971.46 um
     - 41,251 on 862,096 um2
     - 1,648,397
     - 52.3%
   * - release 1.2 (release run at 22c9a40, setting 964)
     - 255 rows, 963.90 um
     - 41,065 on 860,144 um2
     - 1,622,770
     - 53.0%

The first region cut four rows, for 52.75% on release 1.1's routed cells, and its own routed cells came to 52.3%. Their 862,096 um2 give (1,699,650 - 862,096 / 0.53) / 12,813.29 = 5.7 rows, so the region gives up six rows and keeps 255 (963.90 um, up to y = 1,319.22 um, setting 964). The floorplan check at detailed placement accepts a placed utilization up to 53% and down to 7 points under it (the setting ``post_placement_growth``), which covers the growth after placement with some room. The placed design of the 255-row region fills 47.6%.

The floorplan reports the utilization on every run, and stops if the region ends less than one vertical halo above row B. With 255 rows the region ends 131.77 um above row B.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - part
     - layer
     - width (um)
     - placement
   * - core ring
     - TopMetal1 (east, west), TopMetal2 (north, south)
     - 10
     - VSS inner, VDD outer, 5 um apart, 4 um outside the core
   * - straps
     - TopMetal1 vertical, TopMetal2 horizontal
     - 2.2
     - VDD and VSS 37.8 um apart, pitch 75.6 um, offset 13.6 um, out to the ring
   * - rails
     - Metal1
     - 0.44
     - along every row, joined to the TopMetal1 straps
   * - SRAM straps
     - Metal5 horizontal
     - 2.2
     - across every SRAM, VDD and VSS 10 um apart, pitch 20 um, offset 5 um
   * - pad feeds
     - TopMetal2 (VDD), TopMetal1 (VSS)
     - fingers of up to 20, 3 apart (release 1.2: plates up to 65)
     - from each core supply pad to its ring wire

The Metal5 straps join the SRAM's Metal4 pins ``VDD!``, ``VDDARRAY!`` (both on VDD) and ``VSS!`` below them and the TopMetal1 straps above them. A 20 um pitch puts at least one VDD strap on the periphery part of ``VDD!``, which is 38.8 um or more high, and several on ``VDDARRAY!``.

The ring is fed from the six core pad pairs. On the east and west rows the ring wires run along the pad cells, and TopMetal2 straps join them to the supply rails of the pad ring. On the north and south rows a TopMetal1 strap from a pad to the ring would cross the pad's other supply rail, so each core supply pad gets a feed of its own. The VDD pad's TopMetal2 port (65 um wide) is extended onto the outer ring wire. The VSS pad's TopMetal1 rail is extended onto the inner ring wire, kept 5 um clear of the VDD straps, with TopVia2 arrays of 0.9 um cuts at 1.96 um pitch where they cross the ring. The kit allows no TopMetal1 or TopMetal2 wider than 30 um both ways without a slit (Slt.c.TM1, Slt.c.TM2), so on release 1.4's base and on the derivative each feed is drawn as fingers of at most 20 um with 3 um between them (``FEED_FINGER_WIDTH``): three of 19.67 um for a VDD port, and three of 15.6 to 18.3 um for the wide part of a VSS rail, whose part beyond a VDD strap (12.1 to 14.9 um) stays whole. Release 1.2's flow draws them as whole plates, 53 to 65 um wide and 51 to 58 um long, which break those two rules. ``check_power_grid`` must find every VDD and VSS shape connected.

Signals route on Metal1 to TopMetal1. TopMetal2 carries supply only.

Tie cells
=========

Every flip-flop of the kit has a reset pin, so each flip-flop without reset has its ``RESET_B`` tied high, 4,793 pins in the run above. The SRAMs add 2,142 tied pins (bit masks, the unused data and enable inputs of each port, ``A_DLY`` and ``B_DLY``). Synthesis gives each value one tie cell with buffers of eight pins behind it. After the first global placement, ``flow/ties.tcl`` removes those buffers and gives every run of up to eight tied pins within a tile of 60 x 30.24 um a tie cell of its own, placed at the pins' centre. The tie nets are then marked dont_touch, because ``repair_design`` would give every SRAM pin among them a tie cell of its own. The run above has 6,974 tied pins on 1,274 tie cells. No tie cell drives more than eight pins, which is the library's fanout limit, and 99% of the tie nets span less than 75 um (the longest 105 um).

Scan chains
===========

The floorplan step ends by swapping every flip-flop for its scan version (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``, and so on), except the reset synchronizers, so that a shifted pattern never reaches a reset. A synchronizer's first stage is the only kind of flip-flop with D tied high and a live reset, and its second stage is the flip-flop that the first one drives. After the first global placement, ``flow/scan_stitch.tcl`` (the default ``POST_GLOBAL_PLACE_HOOK``) stitches the chains by location and writes their order to ``build/flow/scan_chains.txt``, one instance a line with its clock.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - chains
     - four, ``scan_in[n]`` to ``scan_out[n]``, each a strip of the core with a quarter of the flip-flops (1,963 or 1,964 in the run above)
   * - order
     - by clock inside a strip, then in bands of 30.24 um from south to north, back and forth
   * - lockup latch
     - ``sg13g2_dllrq_1`` with ``RESET_B`` tied high, clocked by the clock of the flip-flop before it, wherever a chain changes clock (6 in the run above)
   * - chain end
     - never a synchronizer's first stage
   * - ``scan_out[n]``
     - driven by the last flip-flop, in place of the tie-low that the RTL gives it
   * - ``scan_en``
     - a tree of ``sg13g2_buf_2``, eight loads each, grouped in chain order (1,123 buffers in four levels)

Clock trees
===========

``flow/sram_registers.tcl`` first moves each SRAM wrapper's read-data register (``dout_q``) into the row beside the macro pin that feeds it, and removes the buffers and inverter pairs that repair had put between them. The read path then has no wire to speak of, and the macro's clock-to-output (6.6 to 6.9 ns at the slow corner) is the whole path.

``flow/cts.tcl`` builds three trees.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - tree
   * - ``core_clk``
     - north pad
     - a trunk of ``sg13g2_buf_16`` at most 250 um apart, from the pad south into the north band, along it to the row B gap nearest the pad, down that gap and along the channel to its centre, then a tree of fanout 8 from the trunk's end
   * - ``eth_rx_clk``
     - south pad
     - a tree of fanout 8 from the pad, with a branch north through the macro rows to the return-stream registers in the north band
   * - ``cpri_clk``
     - south pad
     - a tree of fanout 8 from the pad

The trunk avoids the centre gap of row B, which carries most of the wires between the north band and the channel. The SRAM clock pins (``A_CLK``, ``B_CLK`` and the BIST clocks) get a latency of -0.7 ns before the tree is built, so that the tree clocks them that much ahead of the registers. The lead is set by hold into the SRAMs at the slow corner. A bank's data pins hold for 0.89 ns after the clock at the slew that they see, the register that drives each pin switches 0.38 ns after its own clock (run "whole core, same stages"), and repair keeps 0.1 ns of hold slack beyond the 0.05 ns of uncertainty, so these paths need about 0.66 ns of lead. The address pins hold for up to 1.38 ns at slow edges, and a few delay cells still pad them. The write paths start at registers beside the pins and have the setup slack to give, and the read path gains the lead. The tree builder makes the lead mostly by clocking the registers later, and the tree's latencies from the trunk's end spread from 0.63 to 1.37 ns (run "SRAM lead 0.7, corner RC"), where they were 0.98 to 1.18 ns with a lead of 0.15 ns. The tree builder's skew is bounded at 0.2 ns. A clock whose registers the tree builder leaves on the source net gets one buffer there, so that every clock has a tree.

``scan_en`` keeps the buffer tree that scan stitching built (``sg13g2_buf_2``, eight loads each).

Release 1.1 has 277 clock gates (257 on ``core_clk`` and 20 on ``eth_rx_clk``, Clock gating document). ``flow/clock_gates.tcl`` moves each gate to the centre of its bank after global placement and again before the trees are built. The tree of each gate's output is built first, on its own, and its buffers are then held to ``sg13g2_buf_8`` at most, where the tree builder had chosen ``sg13g2_buf_16`` for 35 ps edges on a few registers. The domain's tree is built next, with the gates among its sinks. It sees the delay through each gate and its held subtree, and taps the gate's clock pin that much earlier, so that a gated bank arrives with the domain's ungated registers. Built in one call with the domain's tree, the gated banks had landed 0.6 to 1.0 ns late. After routing the routed repair (``flow/eco.tcl``) puts one ``sg13g2_buf_1`` ahead of the clock pin of each gate whose bank arrives more than 0.05 ns before its domain's ungated registers. ``make clock-spread`` reports each domain's earliest and latest register clock arrival at the slow corner, gated and ungated apart, and holds the spread to 0.3 ns on ``core_clk`` and to release 1.1's on the other clocks, 0.110 ns on ``eth_rx_clk`` and 0.011 ns on ``cpri_clk`` (run record "Clock trees with gated banks").

On the 255-row region of release 1.2 the trees came out 0.338 ns wide on ``core_clk`` and 0.127 ns on ``eth_rx_clk``. A late bank cannot be brought forward after routing, so the routed repair delays the early end instead. After its first pass it extracts the repaired routes again and finds every register whose clock arrives more than the aim (0.24 ns on ``core_clk``, 0.095 ns on ``eth_rx_clk``) before its domain's latest register. A leaf net whose loads are all such registers gets a smaller driver, one size at a time. Any other gets one buffer placed among its early registers, the smallest from ``sg13g2_buf_2`` up. Either stops before the registers come within 0.03 ns of the latest one, or their clock slew passes 0.22 ns at the slow corner, which keeps them under sign-off's 150 ps at the typical corner. The new cells are legalized and routed incrementally (run record "Clock spread on the 255-row region").

Release 1.4's base layout sets ``LATE_BANK_MARGIN`` (0.05 ns), which makes the routed repair bring late banks forward before it delays the early end. On its new placement a few gated banks came out up to 0.5 ns behind ``core_clk``'s latest ungated register on the routes. Their registers lie on both sides of a bank row (the nine ``length_q`` bits of one flow in ``u_rma``, for example, 300 um apart), and the tree builder had sized the subtree for shorter wires. Each bank later than that register by more than the margin has its subtree buffers sized up one step at a time, up to ``sg13g2_buf_8``, while the step brings it earlier. A bank still late then takes its gate's clock from one level further up the domain's tree. ``SPREAD_ROUNDS`` = 2, set for release 1.4's base and for the derivative, runs the spread passes a second time on the routes of the first, since the new cells and a moved clock pin's wire are not extracted when the first round judges them, and repairs slew and load on those last routes. The flow's timing sees no slew on ``scan_en``, which is constant in every mode, so in that round the buffers and inverters that setup repair put into its tree take ``sg13g2_buf_4`` or ``sg13g2_inv_4``, where a ``sg13g2_buf_1`` on nine gates had been 0.16 ns over the gates' slew limit at sign-off. The SRAM leads are brought in the first round only. Release 1.2's flow leaves both settings at their defaults and runs one round, as before.

The port registers of release 1.0 needed a buffer ahead of their clock pins, because the gated FIFO words pulled their domain's mean arrival late. The routed repair still finds the registers on port paths whose clock arrives more than 0.3 ns before their clock's mean and buffers them, but with the gated banks balanced it finds none.

After the trees are built, the constraints of every mode are read again with ``clock_tree_built`` set, so that the clocks are propagated and the port delays count from the clock pins through the trees. From here on every stage times three modes (``func``, ``shift``, ``mbist``) at two corners each, slow (1.08 V, 125 C) and fast (1.32 V, -40 C), with the fast Liberty of the cells, pads and SRAMs. Repair at the clock tree and at global route aims at 0.2 ns of setup slack and 0.1 ns of hold slack.

Spare cells
-----------

``flow/spares.tcl`` places a spare group in every 200 um tile of the cell region whose rows have room for it, as near the tile's centre as the rows allow. A group holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one ``sg13g2_mux2_1`` and one ``sg13g2_dfrbpq_1`` on no scan chain, with every input tied by a tie-low and a tie-high of its own (eight pins at most each). The cells are dont_touch and FIRM, so later legalization leaves them in their tiles. The stage stops if a group leaves its tile or the groups take over 3% of the cell area.

Routing
=======

Signals route on Metal1 to TopMetal1. TopMetal2 carries supply only.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - global route
     - ``flow/global_route.tcl``
     - route, repair slew, capacitance, setup and hold on the routes, antenna diodes, route again what moved
   * - decap and fill
     - ``flow/decap.tcl``
     - open the decap band if the region leaves one, ``sg13g2_decap_8`` and ``sg13g2_decap_4`` in every gap of four sites or more, ``sg13g2_fill_2`` and ``sg13g2_fill_1`` in the rest
   * - detailed route
     - ``flow/detail_route.tcl``
     - route, with the router's own antenna cure
   * - antenna repair
     - ``flow/antenna.tcl``
     - up to three rounds of diodes and routing while ``check_antennas`` finds violations
   * - routed repair
     - ``flow/eco.tcl``
     - extract the routes, read them into each corner with that corner's capacitance, and where a scene has less than 0.05 ns of setup or hold slack repair, place, fill and route again
   * - final
     - ``flow/final.tcl``, ``flow/netlist.tcl``
     - ``build/flow/final.def`` and ``.odb``, and the netlist ``build/flow/final.v`` without pad fillers, decap and fill cells

The global router keeps a share of each layer's tracks in reserve.

.. list-table::
   :header-rows: 1

   * - layer
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
   * - reserve
     - 40%
     - 25%
     - 20%
     - 0
     - 0
     - 0

The SRAMs block Metal1 to Metal4, so the wires between the north band and the channel cross row B either in its three 80 um gaps (Metal2, Metal4 and TopMetal1) or over the macros on TopMetal1 alone. Most of them take the centre gap, which lies nearest the logic at both ends. With the reserves of 65%, 65%, 50% and 15% that halve the routing time of larger IHP designs, that gap and its mouths overflowed by 1,525 tracks on 821 gcell edges (run "routing with the draft stages"). The detailed router here finishes the whole chip in under a minute, so the reserves are cut to what the gaps need. The decap cells go in before detailed routing, so that the router works around them.

Sign-off extracts the routes with the kit's nominal rules and times the slow corner with 1.12 times and the fast corner with 0.88 times the extracted capacitance. The routed repair extracts with the same rules and reads the result into each corner with the same factor, so it repairs the paths that sign-off finds, also those of weak gates with slow edges whose delay grows far more than the capacitance. On the same routes the flow's extraction reads about 7% more capacitance a net than sign-off's (median over the nets of the run "whole core, same stages"), so the flow's slow corner is the more pessimistic one. On the run "SRAM lead 0.7, corner RC" the flow read +0.054 ns of setup slack and sign-off +0.318 ns. The global-route estimates keep the nominal values. With the descriptor check and the FIFO clock gates the flow read +0.082 ns after a routed repair at 0.05 ns of setup margin and sign-off +0.212 ns (the RMA register read, ``u_rma.addr_q`` to ``u_rma.read_word_q``), so the routed repair now aims at 0.25 ns of setup slack in its own view. A hold margin of 0.11 ns in the routed repair, tried to lift the worst hold path (the two stages of the Ethernet reset synchronizer, flop to flop) above 0.108 ns, took 1,885 hold buffers and 53.3% of the cell region, so the hold margin stays at 0.05 ns.

Checks
======

Each of these stops the flow with a non-zero exit.

.. list-table::
   :header-rows: 1

   * - check
     - step
   * - a warning while the constraints are read, such as a name that matches nothing
     - floorplan
   * - an unconstrained endpoint in functional mode (``check_setup -unconstrained_endpoints``)
     - floorplan, and global placement after stitching
   * - a macro outside the core, off the manufacturing grid or over another macro, or with its pins on the wrong edge
     - floorplan
   * - a supply pin of any instance on no net
     - power grid, and global placement
   * - a VDD or VSS shape not joined to the grid (``check_power_grid``)
     - power grid
   * - an illegal or overlapping cell (``check_placement``)
     - detailed placement

Building it
===========

``make -f flow/flow.mk place`` runs synthesis, floorplan, power grid, global placement and detailed placement, and draws a picture of the placed design. ``make final`` goes on through the stages of the two sections above and writes ``build/flow/final.def`` and ``build/flow/final.v``, and ``make layout_image`` draws the routed design. Each stage writes a database (``.odb``) and a DEF under ``build/flow/``. The make variables are listed at the top of ``flow/flow.mk``, and the tools behind each step are named in ``tools/README.rst``. Detailed placement writes the worst setup slack of each path group at the slow corner to ``build/flow/reports/detail_place_setup.rpt`` and the ten worst ``core_clk`` paths to ``detail_place_paths.rpt`` beside it.

Release 1.4
===========

Release 1.4 lays out the base part anew from release 1.3's RTL with release 1.4's three mends (specification, Release 1.4), with the floorplan, pads, macros, cell region and settings of release 1.2 above and two settings of its own in ``release14/release14.mk``.

``cpri_clk``'s 53 registers are placed in a box of 160 x 121 um against the core's south edge, centred at x = 2,585 um at the west end of the CPRI output pads (``RELEASE14_CLOCK_CLUSTER``, ``flow/clock_cluster.tcl``, as on the derivative, section CPRI domain below). ``u_map_ram`` stands under the pads' centre, so the box takes the free corner between it and ``u_bank_2``, where release 1.2's placement had put the domain by itself. Without the box the new placement put the crossing's read side in the north band, the output registers by the pads and the reset synchronizer between them, 700 um apart, and the domain spread 0.048 ns on the routes against 0.011 ns. ``LATE_BANK_MARGIN`` is 0.05 ns and ``SPREAD_ROUNDS`` 2 (section Clock trees). The Metal5 gap fill is aligned to each gap (``RELEASE14_GAP_FILL_OPTIONS``, as on the derivative, section Metal5 fill), since with release 1.2's single grid the 800 um window at (3200, 800) held less than the kit's 25% of Metal5 and its fill on the new layout.

Derivative gilmer_fhb_deep
==========================

``gilmer_fhb_deep`` (specification, Derivative gilmer_fhb_deep) keeps this arrangement and grows it for its taller banks: eight ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` banks of 685.49 x 385.37 um, the same width as the base's 512-word banks, and two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` descriptor SRAMs. The flow is the same; ``deep/flow.mk`` gives it the derivative's top, sources, macros, die height (``DEEP_DIE_HEIGHT``, 2,040 um) and cell region (``DEEP_CELL_REGION_HEIGHT``, 1,309 um). The figures below come from the derivative's first full pass (run record "Derivative gilmer_fhb_deep, first full pass").

Die and pad ring
----------------

The die keeps the width of 4,100 um, which the south row sets. Its height is set by the core, not by the pads: the stack below needs 1,243 um of the core, against the base's 832, and the cell region at 53% needs 1,308 um. The die is 4,100 x 2,040 um (8,364,000 um2, 2.01:1). Every pad keeps its side and its order. The south row keeps its positions. The north row keeps its x positions and lies 340 um further north. The east and west rows have 2,040 - 2 x 320 = 1,400 um between the corners for four pads each, so their gaps grow from 148 to 216 um. The derivative's pad centres are in its own pinout table (``doc/pinout_deep.csv``).

The core is (355.20, 355.32) to (3,744.96, 1,682.10), 3,389.76 x 1,326.78 um, 351 rows. The cell region holds the lower 346 rows (1,307.88 um, up to y = 1,663.20) and the five rows above it take decap.

Macro rows
----------

.. list-table::
   :header-rows: 1

   * - part
     - contents
     - orientation
     - y (um)
     - pins face
   * - south strip
     - Ethernet edge, parser, flow table, tracker, CPRI edge
     -
     - 355.32 to 396.37
     -
   * - row C
     - ``u_desc_0``, ``u_desc_1`` (512 x 32), ``u_map_ram``
     - R0
     - 396.37 to 616.14 (tops)
     - south, to the strip
   * - row A
     - ``u_bank_0`` to ``u_bank_3``
     - MX
     - 627.48 to 1,012.85
     - north, to the channel
   * - channel
     - bank port registers, scheduler, shift-merge
     -
     - 1,012.85 to 1,213.38
     -
   * - row B
     - ``u_bank_4`` to ``u_bank_7``
     - R0
     - 1,213.38 to 1,598.75
     - south, to the channel
   * - north band
     - RMA and return stream
     -
     - 1,598.75 to 1,663.20
     -

The descriptor SRAMs are now as tall as the base's banks (219.77 um), so row C is 82.8 um taller, and ``u_map_ram`` (118.78 um) sits with its top level with theirs, at (2,672.16, 497.36). Row A again lies 11.34 um above row C. The channel comes out at 200.53 um. The x positions, the 80 um bank gaps, the 62.77 um gap between the descriptors and the soft blockages in them are the base's, since the banks keep their width. ``u_cw_ram`` sits at (3,488.16, 1,213.38), its pin edge level with the channel's top as in the base. The stack from the core's south edge to the top of row B is 1,243.43 um.

Cell region height
------------------

The region is derived as in the section Cell region height, from the routed cells on the free rows. Above row B each row gives 12,813.29 um2 of free rows, as in the base.

The first estimate takes the derivative's standard cells at the floorplan, 779,120 um2 (33,517 cells), and the growth that release 1.2 showed from its floorplan to its routed cells, 860,144 / 734,057 = 1.172 (both from the base's rebuild in the same run). That gives 912,947 um2 of routed cells and 1,722,542 um2 of free rows, 344 rows. The derivative grows more than the base after the floorplan: its taller core stretches the paths between the south strip, the channel and the north band, so placement repairs setup (``DEEP_PLACE_SETUP_MARGIN``, 0.2 ns), and the longer wires take more repair and hold buffers. The region was therefore set two rows above the estimate, at 346 rows (setting 1,309).

.. list-table:: Cell region of gilmer_fhb_deep
   :header-rows: 1

   * - run
     - region
     - routed cells, fill and decap aside
     - free rows (um2)
     - utilization
   * - first full pass (commit 9cf450d, setting 1,309)
     - 346 rows, 1,307.88 um
     - 46,852 on 935,806 um2
     - 1,751,194
     - 53.44%
   * - closure (commit a0e839d, setting 1,309)
     - 346 rows, 1,307.88 um
     - 45,849 on 920,373 um2
     - 1,751,194
     - 52.56%

The routed cells grew to 1.201 times the floorplan's area, against the base's 1.172. The own utilization check passes, inside its band of half a point about 53%. By the rule of the section Cell region height these routed cells would ask for 1.1 rows more (347 rows, 53.05% if the cells stayed the same), which one of the five decap rows would give without changing the die. The outline is frozen at 346 rows with the derivative's RTL (specification, Planned size and RTL freeze) since the check passes at 346 and the die stays the same either way; a later pass whose utilization leaves the band moves the region by whole rows inside the same die. The region ends 64.45 um above row B, more than the halo the floorplan asks for. At the closure, which repairs hold on fewer buffers (section Hold repair), the routed cells came to 1.181 times the floorplan's area and 52.56% of the same region, 0.06 points above the check's floor.

CPRI domain
-----------

``cpri_clk`` clocks 53 registers: the CPRI crossing's read side with its write-pointer synchronizer, the running, underrun and output registers of ``u_cpri_tx`` and the two stages of the CPRI reset synchronizer. On the taller core the placer had put the crossing's storage and read side in the north band, next to the framer's write data from ``u_cw_ram`` and the rebuilder, while the output registers stayed by the CPRI pads 1.2 mm further south and the reset synchronizer sat in the channel. Those three groups spread the clock over 0.042 ns at sign-off, where the limit is 0.011 ns, and a tighter bound on the tree could not reach it, since the tree builder's own estimate of the routing's share alone was 47 ps.

The flow therefore places the domain by design (``flow/clock_cluster.tcl``, ``DEEP_CLOCK_CLUSTER``). Before global placement every register of the clock goes into a placement region of 160 x 121 um (32 rows) against the core's south edge, centred on the span of the 18 output pads that they drive, from (2,979.84, 355.32) to (3,139.68, 476.28). The output pads lie from x = 2,380 to 3,740 um, so the middle of the box is at most 680 um from any of them, and the cpri_clk pad at x = 2,300 um feeds the box over one buffered wire. Other cells may share the region. The crossing's storage (288 flip-flops of ``core_clk`` behind 16 clock gates) is left to the placer, which puts it where its write bus from the framer and its read multiplexer into the box are shortest: in the east column between ``u_map_ram``, ``u_bank_3`` and the core's east edge, at x = 3,395 to 3,526 um and y = 524 to 886 um, with the write side's pointers between it and the box. Neither the framer nor ``u_cw_ram`` had to move.

.. list-table:: Register clock spread of gilmer_fhb_deep, slow corner (``make deep-clock-spread``)
   :header-rows: 1

   * - layout
     - ``core_clk`` (0.3 ns)
     - ``eth_rx_clk`` (0.110 ns)
     - ``cpri_clk`` (0.011 ns)
   * - first pass, clock tree
     - 0.175
     - 0.075
     - 0.028
   * - first pass, routed
     - 0.280
     - 0.079
     - 0.042
   * - CPRI domain in its box, clock tree
     - 0.205
     - 0.072
     - 0.003
   * - CPRI domain in its box, routed
     - 0.278
     - 0.091
     - 0.005

SRAM clock lead
---------------

The banks' read path is the macro's clock-to-output and the read register's setup. The 1,024-word bank's clock-to-output is 7.83 ns at the slow corner, about 1 ns more than the 512-word bank's, so the derivative's banks need more lead than the base's 0.7 ns. The tree is still built for 0.7 ns, the lead that hold into the SRAMs asks for (section Clock trees): built for 0.85 ns, the tree builder clocked the registers later and unevenly, and ``core_clk`` spread 0.32 ns on the routes. The routed repair then brings every SRAM to a lead of 0.85 ns over the mean clock arrival of the registers that take its read data (``flow/sram_lead.tcl``, ``DEEP_SRAM_LEAD_AIM``). A pin more than 0.03 ns late leaves its leaf for the nearest net higher up the tree that arrives at least a buffer's delay ahead of its aim, through a buffer of its own. A pin early by more than a buffer's delay gets a buffer of its own on its leaf. The buffer's size, from ``sg13g2_buf_1`` to ``sg13g2_buf_16``, is the one that brings the pin latest while it still keeps the lead, within a clock slew of 0.22 ns at the slow corner. A lead above the aim costs only the setup of the SRAM's inputs, which have 5.2 ns to spare, so an early pin keeps its lead where no buffer leaves at least 0.85 ns.

The tree builder's estimates do not hold the lead through routing. On the first pass the leads were 0.57 to 0.76 ns after the tree and 0.61 to 1.00 ns on the routes, since a bank whose clock pin shared a leaf with registers kept the leaf's late arrival and one on a leaf of its own gained the trunk's faster routes. Moving pins at the clock tree stage changed the routes enough to spread ``core_clk`` past its limit (0.315 ns), so only the routed repair moves them, on the extracted routes. The leads and reads of each run are in the run record "Derivative gilmer_fhb_deep, closure".

Hold repair
-----------

On the global routes the derivative's clock read up to 0.37 ns late in the middle of the core, against the extraction, and hold repair there took 2,101 buffers where release 1.2 took 830 (run record "Derivative gilmer_fhb_deep, first full pass", section Hold repair by class). The derivative therefore repairs hold after the clock tree and in the routed repair only (``DEEP_GLOBAL_ROUTE_HOLD_REPAIR``).

Metal5 fill
-----------

The GDS is filled as the base's (section Building it), and the derivative's Metal5 gap squares are aligned to each free area instead of one grid over the die (``DEEP_GAP_FILL_OPTIONS``). With the CPRI crossing's storage in the east column and the box under ``u_map_ram``, the 800 um window from (2,800, 400) to (3,600, 1,200) held 24.27% of Metal5 and its fill on one grid, under the kit's minimum of 25% (rule M5Fil.h), because a square went only where its whole 2.8 um pitch fitted the grid. Aligned to each gap, and then moved onto the kit's 5 nm drawing grid from a free area cut back by that grid, the squares bring the same window to 29.30%.
