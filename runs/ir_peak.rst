=============================
Peak power and static IR drop
=============================

The requirement holds each rail's static drop within 2% of 1.2 V (24 mV) at 1.25 times the power of the peak workload: eight flows at line rate, reordered, with the rebuilder busy every cycle. The sign-off's ir check measures the drop at the power of the whole ``workload`` run instead, set-up and idle spans included. ``make ir-peak`` finds the peak span of that same run, takes its power from a simulation of the final netlist, and solves both rails at that power and at 1.25 times it, fed at the sign-off's feed points.

The run below is ``make ir-peak`` in the release run of release 1.0 (commit 77512d6, a fresh clone with an empty build folder), on 2 threads, on the flow build that the release run's ``make signoff`` judged. It took 4 minutes 32 seconds (04:13:26 to 04:17:58 UTC). At 1.25 times the peak power the worst drop is 4.041 mV (0.337%) on VDD and 3.700 mV (0.308%) on VSS, under a fifth of the 2% budget.

.. code-block:: text

   span: basic frames 2404 to 2981 of the run, 578 in all
   span: ingress valid on 88.4% of eth_rx_clk cycles, 4342 pool writes
   annotated pins: 171385 of 171447 (99.96%)
   VDD scaled: 43.058 mW, worst 4.041 mV (0.337% of 1.2 V) at clkbuf_5_2_0__00984_ (1971.1, 857.6), mean 2.096 mV over 127131 pins
   VSS scaled: 43.058 mW, worst 3.700 mV (0.308% of 1.2 V) at clkbuf_7_9_0__00984_ (1835.8, 1058.8), mean 1.793 mV over 127119 pins
   linear VDD: scaled drop = 1.25 x peak drop to within 0.0010 mV, pass
   linear VSS: scaled drop = 1.25 x peak drop to within 0.0010 mV, pass

Release 1.2
===========

``make ir-peak`` in the release run of release 1.2 (commit 22c9a40, a fresh clone with an empty build folder), on 4 threads beside the sign-off, took 3 minutes 19 seconds (19:44:01 to 19:47:20 UTC). The span is the same 578 basic frames. The layout has the 255-row cell region and the clock spread pass of the routed repair, so the worst drop moved: 2.647 mV (0.221%) on VDD and 3.063 mV (0.255%) on VSS at 1.25 times the span, against 2.945 mV and 2.240 mV at release 1.1. The VSS maximum sits at a leaf buffer of ``core_clk`` at (1835.8, 1065.6) um; its cause was not analysed. The maps in ``doc/`` are this run's.

.. code-block:: text

   span: basic frames 2404 to 2981 of the run, 578 in all
   annotated pins: 154330 of 154392 (99.96%)
   VDD scaled: 20.162 mW, worst 2.647 mV (0.221% of 1.2 V) at clkbuf_3_5_0__01022_ (1131.6, 630.8), mean 0.948 mV over 122684 pins
   VSS scaled: 20.162 mW, worst 3.063 mV (0.255% of 1.2 V) at clkbuf_leaf_47__01022_ (1835.8, 1065.6), mean 0.814 mV over 122672 pins
   linear VSS: scaled drop = 1.25 x peak drop to within 0.0010 mV, pass

The peak span draws 33.741 mW in the place-and-route tool's count: sequential 5.281, clock 8.843, combinational 1.852, macro 0.153 and pad 17.612 mW.

Release 1.1
===========

``make ir-peak`` in the release run of release 1.1 (commit 1f4dc63, a fresh clone with an empty build folder), on 2 threads, took 2 minutes 11 seconds (11:04:45 to 11:06:56 UTC). Its repeat at f42b66a, on the same layout, printed the same power table and solver figures and wrote the same maps, byte for byte. The peak span is the same 578 basic frames, since the workload is the bench's and the RTL keeps every cycle of release 1.0. The gated registers take a clock edge only when they load, so the core grid carries 16.037 mW in the span against 34.446 mW at release 1.0, and the worst drop at 1.25 times it falls to 2.945 mV (0.245%) on VDD and 2.240 mV (0.187%) on VSS. The maps in ``doc/`` are this run's.

.. code-block:: text

   span: basic frames 2404 to 2981 of the run, 578 in all
   annotated pins: 155449 of 155511 (99.96%)
   VDD scaled: 20.047 mW, worst 2.945 mV (0.245% of 1.2 V) at clkbuf_leaf_11__01022_ (1878.0, 978.5), mean 0.950 mV over 122698 pins
   VSS scaled: 20.047 mW, worst 2.240 mV (0.187% of 1.2 V) at clkbuf_7_13__f__01022_ (2161.7, 952.9), mean 0.820 mV over 122686 pins
   linear VDD: scaled drop = 1.25 x peak drop to within 0.0010 mV, pass

.. list-table:: Power of the peak span by group, the place-and-route tool's count (mW)
   :header-rows: 1

   * - group
     - release 1.0
     - release 1.1
   * - sequential
     - 17.911
     - 5.241
   * - clock
     - 13.791
     - 8.828
   * - combinational
     - 2.291
     - 1.815
   * - macro
     - 0.454
     - 0.153
   * - pad
     - 17.598
     - 17.588
   * - total
     - 52.044
     - 33.625

The sections below keep the earlier run's explanations where they still hold; its figures, on the layout of ca4f31e before the review at freeze, are given at the end.

Peak span
=========

``flow/power_span.sv`` watches the RTL run (Verification, section Runs, describes ``workload``). A flow plays data from its first read of the reorder pool to its last, and IQ data arrive until the parser's last write into the pool. The span is the run of whole basic frames in which all eight flows play data and IQ data still arrive.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - start
     - 619,484.905 ns, the match of basic frame 2,404 of the run
   * - end
     - 770,005.353 ns, the match of basic frame 2,982
   * - length
     - 578 basic frames, 18,496 core cycles, 150.520 us
   * - first frame of data, flow 0 to flow 7
     - 2,264, 2,284, ... 2,404 (20 frames apart)
   * - last frame of data, flow 0 to flow 7
     - 3,222, 3,242, ... 3,362
   * - last pool write
     - 770,225.079 ns, in frame 2,982
   * - ingress in the span
     - ``eth_rx_valid`` high on 88.4% of ``eth_rx_clk`` cycles, 4,342 pool writes

Flow 7 starts last (the testbench reports "flow 7 enabled, first sequence 3, plays from basic frame 2265" in its own numbering of basic frames), so all eight flows play from frame 2,404. The sixth group of eight packets is the last IQ data, and its last pool write falls in frame 2,982, long before flow 0 stops at frame 3,222. After it the input carries only the RMA reads of ALARM and the counters. The fifth group arrives as a burst at one word every three core cycles and the input then idles until the sixth, so the input is busy on 88.4% of its cycles over the span. The final netlist runs the same test with the dump switched on over the span, and its testbench notes match the RTL run's cycle for cycle.

Power of the peak span
======================

The place-and-route tool's power report on the final database, with the typical Liberty (1.2 V, 25 C) of the cells, pads and SRAMs, the functional constraints and the parasitics extracted at the eco stage. The dump, the clocks and constants give 171,385 of 171,447 pins an activity, which leaves 62 (0.04%) without one.

.. list-table::
   :header-rows: 1

   * - group
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - sequential
     - 17.471
     - 0.434
     - 0.006
     - 17.911
   * - combinational
     - 0.586
     - 1.700
     - 0.005
     - 2.291
   * - clock
     - 4.373
     - 9.370
     - 0.048
     - 13.791
   * - macro (12 SRAMs)
     - 0.449
     - 0.002
     - 0.003
     - 0.454
   * - pad
     - 4.188
     - 13.409
     - 0.000
     - 17.598
   * - total
     - 27.068
     - 24.914
     - 0.062
     - 52.044

The pads draw their current from the pad ring and the IO supply, mostly to switch the 5 pF board loads of the outputs, so the core grid carries the other 34.446 mW, and 43.058 mW at 1.25 times the peak. The core grid's power is 3.9 mW lower than on the layout of ca4f31e (38.354 mW), most of it in the sequential (−3.0 mW) and clock (−1.1 mW) groups. The 1,920 flip-flops of the FIFO words now take a clock edge only when their word is written, which fits the direction of the change; how much of it they account for was not measured.

Static drop
===========

Each rail is solved on its own with the kit's sheet and via resistances. The flow's wire estimates had overwritten the layers' resistances in the database (Metal1 1.367 ohm per square and 2 ohm per via cut, where the kit gives 0.135 and 20), so ``flow/ir_peak.tcl`` reads them back from the kit's technology LEF. Every feed point of the sign-off configuration must lie on a wire of its net on the layer it names, and it becomes a pin as wide as that wire (10 um on the ring) in place of the net's pins on the bond pads. The drop is linear in current, and the solve at 1.25 times the peak matches 1.25 times the peak solve to within 0.001 mV on every pin.

.. list-table::
   :header-rows: 1

   * - power in the core grid
     - source
     - VDD
     - VSS
   * - whole run, 51.593 mW with pads
     - release run, sign-off's ir check
     - 4.224 mV, 0.352%
     - 2.91 mV, 0.242%
   * - peak span, 34.446 mW
     - release run, ``make ir-peak``
     - 3.233 mV, 0.269%
     - 2.960 mV, 0.247%
   * - 1.25 times the peak span, 43.058 mW
     - release run, ``make ir-peak``
     - 4.041 mV, 0.337%
     - 3.700 mV, 0.308%

The worst VDD pin is the clock buffer ``clkbuf_5_2_0__00984_`` at (1,971, 858) um and the worst VSS pin the clock buffer ``clkbuf_7_9_0__00984_`` at (1,836, 1,059) um, both in the channel between the bank rows, farthest from the feed points on the rings. The mean drop over all cell pins at 1.25 times the peak is 2.10 mV on VDD and 1.79 mV on VSS.

.. image:: ../doc/images/ir_VDD.png

.. image:: ../doc/images/ir_VSS.png

``doc/ir_map_VDD.csv`` and ``doc/ir_map_VSS.csv`` hold the same maps in 100 um tiles over the die (worst and mean drop of the pins in each tile), written by ``flow/ir_map.py``.

Against the sign-off
====================

On the release layout
---------------------

``make ir-peak IR_COMPARE_POWER=build/signoff/full/power/instances.tsv`` (4 threads) on the release run's flow build, the clone of 77512d6, after the release run: the span's dump and power were already made, so only the solves ran (7 s). The compare solve takes the sign-off's own power of each instance from the release run's ``make signoff``, 44.910 mW in the core grid, and the sign-off's ir check of that run gives the figures beside it.

.. code-block:: text

   solve VDD compare: 44.910 mW in the core grid, 0 cells without a power, 0.4 s
   VDD compare: 44.910 mW, worst 3.925 mV (0.327% of 1.2 V) at clkbuf_5_2_0__00984_ (1971.1, 857.6), mean 2.195 mV over 127131 pins
   VSS compare: 44.910 mW, worst 3.447 mV (0.287% of 1.2 V) at clkbuf_7_10_0__00984_ (2248.1, 778.3), mean 1.873 mV over 127119 pins

.. list-table::
   :header-rows: 1

   * - rail
     - place-and-route tool's solver
     - sign-off's ir check
     - difference
   * - VDD
     - 3.925 mV at ``clkbuf_5_2_0__00984_`` (1,971, 858)
     - 4.22 mV at ``_49213_`` (3,388, 1,032)
     - 7.1% lower
   * - VSS
     - 3.447 mV at ``clkbuf_7_10_0__00984_`` (2,248, 778)
     - 2.91 mV at ``clkbuf_7_9_0__00984_`` (1,836, 1,059)
     - 18.5% higher

On the release layout the place-and-route tool's solver reads VDD lower than the sign-off's, where on the layout of ca4f31e it read both rails higher, and the two put the worst VDD pin 1.4 mm apart. The packaging maps and the peak figures come from the place-and-route tool's solver, so on VDD they may read up to 7.1% under the sign-off's solver: 4.041 mV at 1.25 times the peak would then be about 4.35 mV (0.36%), still under a fifth of the 24 mV budget. The cause of the difference was not found.

On the layout of ca4f31e
------------------------

This section was measured on the layout of ca4f31e (``make ir-peak`` at 10840d9 on a copy of that flow build, 5 minutes 58 seconds: 55.935 mW in the peak span with pads, 38.354 mW in the core grid, 4.544 mV (0.38%) on VDD and 4.044 mV (0.34%) on VSS at 1.25 times it). Both tools see the same layout, so the figures differ only where the tools do.

- The sign-off's power tool counts the internal power of a flip-flop's clock pin twice. The Liberty of ``sg13g2_sdfrbpq_1`` gives that pin one table per state and a default table. With the same activities, ``u_core.status_q[0]`` draws 5.35 uW in OpenROAD, which adds the default table to the matching state's, and 2.69 uW in the place-and-route tool, which takes the matching state's alone. Over the whole run the place-and-route tool gives 42.671 mW (sequential 19.987, combinational 0.968, clock 14.893, macro 0.132, pads 6.691), in a hand run with the same libraries, constraints and parasitics on a dump of the whole run (10 GB). Every group but the sequential one lies within 3% of the sign-off's, whose sequential power is 36.221 mW.
- With the same counting, the core grid draws 38.354 mW in the peak span and 35.980 mW over the whole run, so the peak is 6.6% above the run. The clock trees and the clock pins, which run all the time, make up most of it. The pads draw 2.6 times their whole-run power in the span, because the IQ fields at the CPRI pins carry data.
- At the sign-off's own instance powers the place-and-route tool's solver gives 11% more drop on VDD and 21% more on VSS than the sign-off's, and puts the worst VSS pin elsewhere. OpenROAD's solver with the same feed pins and powers (a hand run on the final DEF) gives 4.20 mV and 3.17 mV, the sign-off's figures, so the difference lies in the solvers and not in the set-up. Its cause was not found, and the higher figures are the ones recorded.

The feed points go in as pins, not as a voltage-source file. The place-and-route tool gave the same drop for any file passed as a voltage-source file (all six feed points, one of them, a point far from any wire, a line that is not a number), so it does not read it. Such a file also places its sources on the net's top layer only, where the east and west feed points, which are on TopMetal1, have no TopMetal2 within 10 um.

Checks seen to fail
===================

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - every flow plays data in the span
     - ``WORKLOAD_TEST=jumbo``, two flows
     - ``span: FAIL, flow 2 never played data``
   * - the netlist run matches the RTL run
     - one note of the RTL run moved by a cycle
     - ``the final netlist's run departs from the RTL run, so the span does not hold``
   * - the dump is switched off at the end of the span
     - a dump that runs to the end of the run
     - ``values follow the last $end, so the dump was not switched off at the end of the span``
   * - 95% of the pins have an activity
     - a dump of one signal under the chip's scope
     - ``only 6.22% of the pins have an activity from the dump, clocks or constants``
   * - every feed point lies on its net
     - the east VDD point moved from y = 508 to 1,508 um
     - ``feed point VDD TopMetal1 (3768.96, 1508.0) is not on a VDD wire of that layer``
   * - the drop scales with the power
     - the peak solve of VDD given as the scaled one
     - ``linear VDD: scaled drop = 1.25 x peak drop to within 0.9088 mV, FAIL``, and no map is written

Run time
========

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - RTL run with the span probe
     - 5 s
   * - final netlist run with the dump (1.87 GB)
     - 66 s
   * - power of the span, most of it reading the dump
     - 4 min 29 s
   * - six solves, 1 to 2 s each
     - 12 s
   * - tables and pictures
     - 5 s

Open
====

- The solvers of the two tools differ on the same grid and powers, for a reason not found: on the release layout the place-and-route tool's reads 7.1% lower on VDD and 18.5% higher on VSS than the sign-off's, on the layout of ca4f31e 11% and 21% higher.
- The requirement is checked at the typical corner alone, as the sign-off checks it. Current density was not judged.
- The compare solve at the sign-off's own instance powers (``IR_COMPARE_POWER``) was not part of the release run; it ran on the release run's flow build after it (section Against the sign-off).
