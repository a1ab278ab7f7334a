=============================
Peak power and static IR drop
=============================

The requirement holds each rail's static drop within 2% of 1.2 V (24 mV) at 1.25 times the power of the peak workload: eight flows at line rate, reordered, with the rebuilder busy every cycle. The sign-off's ir check measures the drop at the power of the whole ``workload`` run instead, set-up and idle spans included. ``make ir-peak`` finds the peak span of that same run, takes its power from a simulation of the final netlist, and solves both rails at that power and at 1.25 times it, fed at the sign-off's feed points.

The run below is ``make ir-peak`` at commit 10840d9 on 4 threads, on a copy of the flow build of commit ca4f31e, the layout that the second whole sign-off measured (the same ``final.def``). It took 5 minutes 58 seconds. At 1.25 times the peak power the worst drop is 4.54 mV (0.38%) on VDD and 4.04 mV (0.34%) on VSS, a fifth of the budget.

.. code-block:: text

   make ir-peak FLOW_BUILD=build/ir_dev/flow THREADS=4 \
     RTL_FILES="<rtl/*.sv of ca4f31e>" TB_FILES="<model/fhb_model_pkg.sv and tb/gilmer_fhb_tb.sv of ca4f31e>" \
     IR_COMPARE_POWER=build/signoff/release2/power/instances.tsv

The RTL, the testbench and the model of ca4f31e were taken out with ``git archive``, because the tree had moved on since that layout (a new ID value and the FLOW_MARGIN registers). The first attempt with the tree's own files stopped where it should: the testbench of the tree failed the ``workload`` run on the old netlist.

.. code-block:: text

   ERROR at cycle 507: response to request 18 (0x0040): byte 19 is 12, expected 11; got 02aabbcc0001021b2c3d...
   the workload run failed on the final netlist

Peak span
=========

``flow/power_span.sv`` watches the RTL run (Verification, section Runs, describes ``workload``). A flow plays data from its first read of the reorder pool to its last, and IQ data arrive until the parser's last write into the pool. The span is the run of whole basic frames in which all eight flows play data and IQ data still arrive.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - start
     - 616,359.913 ns, the match of basic frame 2,392 of the run
   * - end
     - 766,880.361 ns, the match of basic frame 2,970
   * - length
     - 578 basic frames, 18,496 core cycles, 150.520 us
   * - first frame of data, flow 0 to flow 7
     - 2,252, 2,272, ... 2,392 (20 frames apart)
   * - last frame of data, flow 0 to flow 7
     - 3,210, 3,230, ... 3,350
   * - last pool write
     - 767,108.225 ns, in frame 2,970
   * - ingress in the span
     - ``eth_rx_valid`` high on 88.4% of ``eth_rx_clk`` cycles, 4,342 pool writes

Flow 7 starts last (the testbench reports "flow 7 enabled, first sequence 3, plays from basic frame 2265" in its own numbering of basic frames), so all eight flows play from frame 2,392. The sixth group of eight packets is the last IQ data, and its last pool write falls in frame 2,970, long before flow 0 stops at frame 3,210. After it the input carries only the RMA reads of ALARM and the counters. The fifth group arrives as a burst at one word every three core cycles and the input then idles until the sixth, so the input is busy on 88.4% of its cycles over the span. The final netlist runs the same test with the dump switched on over the span, and its testbench notes match the RTL run's cycle for cycle.

Power of the peak span
======================

The place-and-route tool's power report on the final database, with the typical Liberty (1.2 V, 25 C) of the cells, pads and SRAMs, the functional constraints and the parasitics extracted at the eco stage. The dump gives 160,873 pins their activity, the clocks 10,657 and constants 20, which leaves 62 of 171,612 pins (0.04%) without one.

.. list-table::
   :header-rows: 1

   * - group
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - sequential
     - 20.474
     - 0.405
     - 0.005
     - 20.884
   * - combinational
     - 0.540
     - 1.598
     - 0.004
     - 2.143
   * - clock
     - 3.675
     - 11.173
     - 0.045
     - 14.893
   * - macro (12 SRAMs)
     - 0.428
     - 0.002
     - 0.003
     - 0.434
   * - pad
     - 4.189
     - 13.392
     - 0.000
     - 17.581
   * - total
     - 29.306
     - 26.570
     - 0.058
     - 55.935

The pads draw their current from the pad ring and the IO supply, mostly to switch the 5 pF board loads of the outputs, so the core grid carries the other 38.354 mW, and 47.942 mW at 1.25 times the peak.

Static drop
===========

Each rail is solved on its own with the kit's sheet and via resistances. The flow's wire estimates had overwritten the layers' resistances in the database (Metal1 1.367 ohm per square and 2 ohm per via cut, where the kit gives 0.135 and 20), so ``flow/ir_peak.tcl`` reads them back from the kit's technology LEF. Every feed point of the sign-off configuration must lie on a wire of its net on the layer it names, and it becomes a pin as wide as that wire (10 um on the ring) in place of the net's pins on the bond pads. The drop is linear in current, and the solve at 1.25 times the peak matches 1.25 times the peak solve to within 0.001 mV on every pin.

.. list-table::
   :header-rows: 1

   * - power in the core grid
     - source
     - VDD
     - VSS
   * - whole run, 51.904 mW (58.600 mW with pads)
     - second whole sign-off at ca4f31e, ir check
     - 4.195 mV, 0.35%
     - 3.17 mV, 0.26%
   * - the same instance powers, 51.904 mW
     - ``make ir-peak`` at 10840d9, compare solve
     - 4.639 mV, 0.39%
     - 3.840 mV, 0.32%
   * - peak span, 38.354 mW
     - ``make ir-peak`` at 10840d9
     - 3.635 mV, 0.30%
     - 3.235 mV, 0.27%
   * - 1.25 times the peak span, 47.942 mW
     - ``make ir-peak`` at 10840d9
     - 4.544 mV, 0.38%
     - 4.044 mV, 0.34%

The worst VDD pins lie at (3,385, 979) um, in the 130 um gap between ``u_bank_7`` and the control-word SRAM, at the level of the SRAM's pin edge (``u_cw_ram.bist_men_q`` and the clock inverter ``clkbuf_leaf_907``). The worst VSS pin is the ``sg13g2_buf_16`` clock buffer ``clkbuf_6_15_0`` at (2,608, 748) um, in the 80 um gap between ``u_bank_2`` and ``u_bank_3``. The mean drop over all cell pins at 1.25 times the peak is 2.22 mV on VDD and 1.89 mV on VSS.

.. image:: ../doc/images/ir_VDD.png

.. image:: ../doc/images/ir_VSS.png

``doc/ir_map_VDD.csv`` and ``doc/ir_map_VSS.csv`` hold the same maps in 100 um tiles over the die (worst and mean drop of the pins in each tile), written by ``flow/ir_map.py``.

Against the sign-off
====================

Both tools see the same layout, so the figures differ only where the tools do.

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

- The solvers of the two tools differ by 11% to 21% on the same grid and powers, for a reason not found.
- The requirement is checked at the typical corner alone, as the sign-off checks it. Current density was not judged.
- The target names the simulator's top-level option in ``flow/power.mk``, and the tools manual does not list the steps of ``make ir-peak`` yet.
