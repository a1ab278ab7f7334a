=========
Placement
=========

First placement of the real core
================================

The stage scripts, written on a stand-in core that held the twelve SRAMs at their final names, took the real netlist of commit 11d98c6 through detailed placement unchanged. The placed design had 63,578 standard cells at 82% of an 851 um cell region. 9,296 of them were tie cells: every flop of the kit has a reset pin, a flop without a reset gets a tie-high on it, and the placer's tie repair gave each pin its own tie cell.

Synthesis now groups tied pins eight to a tie net, and after the first global placement ``flow/ties.tcl`` gives each group of up to eight nearby pins one tie cell, in tiles of 60 x 30.24 um. The tie nets are kept from later repair. That took the tie cells from 9,296 to 1,280.

Scan
====

``flow/scan_replace.tcl`` swaps every flop for its scan twin at the end of the floorplan, except the flops of the reset synchronizers, which it recognises by their bypass mux and leaves plain. ``flow/scan_stitch.tcl`` runs after the first global placement. It cuts the flops into four strips of equal count from west to east, orders each strip by clock domain and then in bands back and forth, and puts a lockup latch wherever the clock changes. No chain ends on a synchronizer's first stage. A buffer tree of fanout 8 carries ``scan_en`` (1,123 buffers in four levels), and each ``scan_out`` pad is driven through an AND gate with ``scan_en``, so that it reads 0 outside shift, as the RTL's tie does.

Placed timing
=============

With commit 405452a the placed design met the constraints as committed except one path group.

.. code-block:: text

   Group                                  Slack
   --------------------------------------------
   asynchronous                            2.42
   path delay                              3.17
   core_clk                               -0.18
   cpri_clk                                3.76
   eth_rx_clk                              4.18

The ten worst ``core_clk`` paths are SRAM reads into the wrappers' output registers. The worst one:

.. code-block:: text

   u_core.u_reorder.u_bank_7.u_macro/B_DOUT[22]      6.955   (clock to output)
   max_cap11614/X (sg13g2_buf_4)                     0.357
   u_core.u_reorder.u_bank_7.dout_q[22]/D            0.258   slew 0.573
   library setup time                               -0.502
   slack                                            -0.185

The output register sits far enough from the pin that the repair put a buffer on a 0.22 pF net, and the slow edge at the scan flop's D input costs 0.17 ns of extra setup time. The read path binds as the plan expected: 6.96 ns of clock to output in an 8.14 ns period. The fix is to place each wrapper's output registers against its macro's pin edge, before the clock tree, which also lets the SRAM clock arrive a little early as the plan asks. -0.18 ns is within the trial's bound of -0.41 ns.

At commit 8e70578, with ``REORDER_SLOTS`` at 16 and the scan inputs bounded outside shift, the same flow gave 43,453 standard cells, 802,716 um2 and 51.6% of the cell region, and every group met:

.. code-block:: text

   Group                                  Slack
   --------------------------------------------
   asynchronous                            2.48
   path delay                              3.20
   core_clk                                0.52
   cpri_clk                                4.21
   eth_rx_clk                              4.23

The SRAM read paths still bind. The placement moved, not the path, so the registers are still to be pinned to their macros before the clock tree.

Equivalence
===========

The detailed-placement netlist, with scan flops, lockup latches, tie cells and repair buffers, is proved equal to the RTL by ``make equivalence`` in about 7 s, with ``scan_en`` and ``test_mode`` held at 0. The pads are compared as boxes, so the constant cannot pass from the port through the pad. The netlist copy for the check therefore drives the loads that scan insertion added from a tie-low, and every other load of the pad stays as built.

The first attempt was inconclusive after five minutes. The reference read ``frame_q[16*emit_word_q +: 16]`` below the vector's lowest bit for word 0, which simulation gives as x and synthesis as any value. Word 0 is never emitted by the rebuilder, but the checker cannot know that, so the select now reads from a 256-bit vector whose low word is zero.

Floorplan check
===============

``make floorplan-check`` holds the detailed placement to the pinout, the die, the macro rows with their pin sides, halos, gaps and blockages, the channel, the routing layers, the cell-region utilization and the four chains. On the run above it passed with 52.6% utilization and chains of 1,963, 1,964, 1,964 and 1,964 flops. Given a chain list that held one chain, it failed with "1 scan chains, planned 4". On global placement, before legalization, it found cells above the cell region, so it is run on the detailed placement.

Early sign-off
==============

The first ``signoff run --early`` on the placed DEF failed twice. A 40 ns bound on the scan ports outside shift broke the longest allowed bound of one core period, and the bound on ``scan_out`` matched no path, because ``scan_out`` is now held low outside shift. Scan inputs outside shift are now bounded like the other board levels, by one core period with no hold check.
