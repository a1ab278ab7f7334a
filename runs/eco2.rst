=================================
ECO 2 on release 1.2's database
=================================

These runs built ECO 2 (ECO manual) on the development build, from release 1.2's database as make rebuilt it at commit ccd3454. That rebuild's final DEF has SHA-256 ``609e9ecf71d98346e4b10768a5ab24b44ed85ed4a6fa31e11a416ecdad6f54d8``, the digest of release 1.2's release run, and so did the rebuild in the release run of release 1.3 (run record "Release 1.3"). The ECO's DEF has ``82f0831fefc15c0f9b2d3875ade2a70c3b47acaad4e07855ed00e8ff4aca0972`` in both builds.

The failing test first
======================

The patched testbench on release 1.2's RTL (``make eco2-failing-bench``, eco/design_frozen_rtl.json, case ``eco_bench_bist``) failed three of its runs, 14 of 17 items passing. ``map``, which runs BIST twice before its own checks, and ``mbist`` failed on the exact count, ``mbist`` also on the two fault passes that only the last March element sees, and ``sync`` on the new phase:

.. code-block:: text

   ERROR at cycle 5408: memory BIST took 5124 core cycles, where the test manual gives 5,129
   ERROR at cycle 31361: status[1] is 0 on the cycle where status[0] rises, with bank 2 word 510 bit 31 flipped from read 5
   ERROR at cycle 36502: status[1] is 0 on the cycle where status[0] rises, with bank 7 word 511 bit 8 flipped from read 5
   ERROR at cycle 36502: BIST read the faulty word only 4 times with bank 7 word 511 bit 8 flipped from read 5
   ERROR at cycle 36518: status is 01 after BIST with bank 7 word 511 bit 8 flipped from read 5
   ERROR at cycle 81774: no K28.5 followed a frame_sync edge
   ERROR at cycle 81774: frame_sync edge at phase 21: BF 0 reached the pins -261 cycles after the edge, -284 with the pin latency taken off

The fifth line shows the release 1.2 fault in full: with the word 511 fault the testbench sees done before the fifth read of that word has reached the macro, clears the fault, and the run ends with status 01. The second and third lines are the reason for the BIST change, and the last two are that of the framer change, which came as follows.

With the BIST patch alone, every BIST check of ``mbist`` passed ("memory BIST done after 5129 core cycles", and "fail with done" for all six fault passes), but the run then failed later:

.. code-block:: text

   ERROR at cycle 95153: no K28.5 followed a frame_sync edge
   ERROR at cycle 95153: frame_sync at phase 24 gave a K28.5 -262 cycles later, against 82 at phase 0

Release 1.2's RTL under release 1.2's testbench, with ``wait_cycles(5)`` after each BIST done and the fault-free count raised by 5 so that the rest of the run moves by the same 40 cycles, failed with the same two lines, so the fault was release 1.2's. The framer drops a synchronized edge on ``cycle_q`` = 31 (ECO manual, A frame_sync edge on the last cycle of a basic frame). The new ``sync`` phase puts one edge on each of the 32 cycles, so release 1.2's RTL fails it whatever the offset, with the last two lines above.

With both patches every run passed (sign-off bench check, 17 of 17, 177 s of CPU).

Cells and spares
================

The patched RTL needs an AND of ``done_q`` with five inverted inputs, and an OR of the old next state of ``sync_this_q`` with ``sync_edge_q`` on the last cycle, so seven and three two-input cells and no flip-flop. A resynthesis of the patched RTL cannot show these cells by kind, because the synthesis restructures the whole netlist: the patched RTL gave 30,918 cells against 30,830 for release 1.2's RTL, with every module moving by a few cells. The spare groups nearest to the registers were used:

.. list-table::
   :header-rows: 1

   * - change
     - spare group (tile)
     - cells used
     - farthest register
     - new nets, routed length
   * - BIST done
     - (9, 0), x = 2,243 to 2,262 um, y = 453.6 um
     - 2 NOR2, 2 NAND2, 2 INV, the MUX2
     - ``bus_read_q`` at x = 2,164 um, 83 um away; the status multiplexer input at x = 2,171 um
     - seven, 3.5 to 11.3 um, and 115.4 um for ``eco2_bist_done``
   * - frame_sync edge
     - (8, 0), x = 2,043 um, y = 453.6 um
     - 2 NAND2, 1 INV
     - ``sync_edge_q`` at x = 2,282 um; ``sync_this_q`` at x = 1,948 um
     - three, 1.8 and 6.0 um, and 106.0 um for ``eco2_sync_this_next``

The ECO stage's own extraction (flow platform rules, before sign-off) gave the new paths at the slow corner +6.175 ns setup and +1.005 ns hold through the status multiplexer, and +4.810 ns and +0.986 ns into ``sync_this_q``; at the fast corner +7.224 / +0.380 ns and +6.724 / +0.332 ns. The whole design read +0.267 ns setup in func and mbist at the slow corner, as release 1.2's layout does in the same extraction.

Routing and masks
=================

The first version of the script destroyed the wires of every net whose pins changed, 12 of release 1.2's and the 10 new ones. The router routed them with no violation and no antenna fault in under a minute, but it routed ``_02644_``, whose release 1.2 wire climbs to TopMetal1, anew, and moved one end of that wire by 3.78 um. The mask comparison then found 11 layers changed, Metal1 to TopMetal1 with Via1 to TopVia1. Since the second version, a net that only gains a pin keeps its wires and gets a branch, and only the nets that lose a pin (the two tie nets, ``done_q`` and ``_21570_``) are routed whole. The same check then found seven layers changed:

.. code-block:: text

   layer 8 Metal1 datatypes 0: 21 shapes only before, 32 only after
   layer 10 Metal2 datatypes 0, 22: 83 shapes only before, 146 only after
   layer 19 Via1 datatypes 0: 6 shapes only before, 17 only after
   layer 29 Via2 datatypes 0: 17 shapes only before, 44 only after
   layer 30 Metal3 datatypes 0, 22: 151 shapes only before, 158 only after
   layer 49 Via3 datatypes 0: 2 shapes only before, 10 only after
   layer 50 Metal4 datatypes 0, 22: 111 shapes only before, 110 only after
   compare_masks: 7 of 30 layers differ: 8 Metal1, 10 Metal2, 19 Via1, 29 Via2, 30 Metal3, 49 Via3, 50 Metal4

Datatype 22 is the metal fill, which the kit's fill script makes anew around the new wires. The router also changed one net that the ECO does not touch: a Metal1 patch of ``clknet_leaf_65__01022_`` at x = 3,668 um, y = 746 um, far from both groups, which it redrew in its first pass. The sign-off's ``frozen`` check therefore counted 23 nets rerouted, within the goal of 24.

The first ``[frozen]`` table named Metal1 to Metal4 under ``layers``, as the layers that the ECO's wires use, and the check failed on each of them (for example ``layer/Metal1: 20 changes``), because the check holds the layers that it names. The table now names the metal and via layers above Metal4, and ``frozen`` passed 13 of 13 items: ports, pins, pin order, outline, placement, clock tree, base layers and the six upper layers.

Sign-off on the development build
=================================

``signoff run signoff/gilmer_fhb_eco2.toml --only`` with lock, design, size, placement, structure, crossings, antenna, grid, equiv, macros, rtl, frozen, parasitics, electrical, corners, slack, exceptions, constrained, clocks and sdc passed all 20 checks, with setup +0.386 ns and hold +0.090 ns, as release 1.2. The figures of the bench, size, placement, slack, power and routing checks were recorded with ``--record`` (``runs/signoff.csv``, rows ``gilmer_fhb_eco2``), power 22.853 mW against release 1.2's 22.852 mW. The routing check passed every item but the top-layer item, which still counts the 65 ports on the bond pads' TopMetal2 (``65 nets above TopMetal1``), as on release 1.2.

``make eco2-checks`` passed the utilization (53.00%), spare, decap, clock, signal-layer, GDS, scan shift, scan capture and reset-state checks on the ECO database. The spare check reported 71 of 73 tiles with a whole tied-off group and the two groups that the ECO used, wired as its table says. The scan capture compared all 8,127 flops after four captures with the patched RTL.
