==============
Hand-off views
==============

Release run
===========

``make handoff`` ran in the release run of release 1.0 (commit 77512d6, a fresh clone with an empty build folder) on 2 threads, on the flow build that the release run's ``make signoff`` judged, from 04:12:41 to 04:13:26 UTC (45 s). It wrote every view, read each back in a fresh session and checked the pinout against the specification's Pinout without a failure.

.. code-block:: text

   pinout: 85 pads, 65 signal and 20 supply, 65 signal ports
   pinout: south 43 pads
   pinout: north 34 pads
   pinout: east 4 pads
   pinout: west 4 pads
   pinout: IO pairs iovdd_east/iovss_east, iovdd_north/iovss_north, iovdd_south/iovss_south, iovdd_west/iovss_west
   pinout: compared with the pinout of doc/specification.rst, south 43, north 34, east 4, west 4
   pinout: build/flow/handoff/pinout.csv matches the specification
   handoff: pinout.csv with 85 pads, 65 signal and supplies IOVDD IOVSS VDD VSS
   handoff: netlist gilmer_fhb with 65 ports
   handoff: gilmer_fhb.v with 85 pads as in the pinout
   handoff: gilmer_fhb.lef, 4100 x 1700 um, 65 signal pins, 85 pin shapes on the bond pads
   handoff: gilmer_fhb_slow.lib, 1.08 V, 125.0 C, 65 pins, 119 timing groups, longest delay 9.148 ns
   handoff: gilmer_fhb_typ.lib, 1.20 V, 25.0 C, 65 pins, 119 timing groups, longest delay 5.635 ns
   handoff: gilmer_fhb_fast.lib, 1.32 V, -40.0 C, 65 pins, 119 timing groups, longest delay 3.837 ns
   handoff: gilmer_fhb_slow.spef for gilmer_fhb, capacitance unit 1.12 pF, 65 ports
   handoff: gilmer_fhb_typ.spef for gilmer_fhb, capacitance unit 1.0 pF, 65 ports
   handoff: gilmer_fhb_fast.spef for gilmer_fhb, capacitance unit 0.88 pF, 65 ports
   handoff: gilmer_fhb_func.sdc, clocks core_clk cpri_clk eth_rx_clk propagated, scan_en=0, test_mode=0
   handoff: gilmer_fhb_shift.sdc, clocks core_clk cpri_clk eth_rx_clk propagated, scan_en=1, test_mode=1
   handoff: gilmer_fhb_mbist.sdc, clocks core_clk cpri_clk eth_rx_clk propagated, scan_en=0, test_mode=1
   handoff: gilmer_fhb_power.v with 46357 cells and the supply ports IOVDD IOVSS VDD VSS
   handoff: views read back
   handoff: final.gds, 115,076,756 bytes, top gilmer_fhb, 4100 x 1700 um, 85 pin labels for 85 bond pads

Each timing model was written in a session of its own, with only its corner's libraries and SPEF loaded, and that session timed the flat netlist first. The flow's own slow corner reads +0.664 ns of setup slack where the sign-off reads +0.836 ns, because the flow's extraction is the more pessimistic one (floorplan manual, Routing).

.. code-block:: text

   handoff: slow flat timing, setup 0.664 ns, hold 0.271 ns
   handoff: slow inputs of core_clk, 7 ports, setup slack 1.288 ns
   handoff: slow inputs of eth_rx_clk, 19 ports, setup slack 5.154 ns, hold slack 1.174 ns
   handoff: slow outputs of cpri_clk, 18 ports, setup slack 3.880 ns, hold slack 4.569 ns, clock to output 4.619 to 5.646 ns
   handoff: slow outputs of eth_rx_clk, 10 ports, setup slack 2.653 ns, hold slack 4.892 ns, clock to output 4.942 to 5.897 ns
   handoff: typ flat timing, setup 3.404 ns, hold 0.170 ns
   handoff: fast flat timing, setup 3.496 ns, hold 0.100 ns
   handoff: fast inputs of eth_rx_clk, 19 ports, setup slack 7.294 ns, hold slack 0.336 ns
   handoff: fast outputs of cpri_clk, 18 ports, setup slack 7.201 ns, hold slack 1.655 ns, clock to output 1.705 to 2.325 ns
   handoff: fast outputs of eth_rx_clk, 10 ports, setup slack 6.084 ns, hold slack 1.806 ns, clock to output 1.856 to 2.466 ns

At every corner 1,000 drivers had no parasitics, all on nets without a wire (the pad nets, unused SRAM outputs and spare-cell outputs).

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
     - contents
   * - ``gilmer_fhb.lef``
     - 19,967
     - 4,100 x 1,700 um, 65 signal pins and the 20 supply bond pads on 4 supply pins
   * - ``gilmer_fhb_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 134,630, 130,199, 130,698
     - one cell, 65 pins, 119 timing groups each
   * - ``gilmer_fhb.v``
     - 6,519,243
     - the final netlist, 65 ports
   * - ``gilmer_fhb_power.v``
     - 7,913,503
     - 46,357 cells with supply pins, 69 ports
   * - ``gilmer_fhb_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 83,636,946, 83,636,945, 83,636,946
     - one for each sign-off RC corner
   * - ``gilmer_fhb_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - 20,527, 19,972, 20,527
     - 3 clocks each, propagated
   * - ``pinout.csv``
     - 9,495
     - 85 pads, committed as ``doc/pinout.csv``
   * - ``final.gds`` (listed, built by ``make gds``)
     - 115,076,756
     - top cell ``gilmer_fhb``, 85 pin labels

Earlier run on the layout of 507f6b9
====================================

The run below was made on a copy of the flow build of the earlier layout, the one that ``make final gds`` built at commit 507f6b9 and that both whole sign-offs judged. The RTL has changed since, and the release run will remake every view from its own flow build. The copy lies in ``build/handoff_dev``, and its stages were touched in order so that make took the database as built:

.. code-block:: text

   make handoff FLOW_BUILD=build/handoff_dev THREADS=3 -o build/handoff_dev/final.odb -o build/handoff_dev/final.v

The two ``-o`` options keep make from rebuilding the flow from RTL that was being changed in the working tree at the time. The run was made at commit 31d0ae6, whose hand-off scripts are those of 70c24a1, and took 36 s from an empty hand-off folder (74 s of CPU, at most 0.75 GB). It ended in failure, because the specification has no pinout section. Every view was written and read back without a fault.

What the run printed
--------------------

.. code-block:: text

   pinout: 85 pads, 65 signal and 20 supply, 65 signal ports
   pinout: south 43 pads
   pinout: north 34 pads
   pinout: east 4 pads
   pinout: west 4 pads
   pinout: IO pairs iovdd_east/iovss_east, iovdd_north/iovss_north, iovdd_south/iovss_south, iovdd_west/iovss_west
   FAIL doc/specification.rst: the specification has no section titled Pinout
   handoff: pinout.csv with 85 pads, 65 signal and supplies IOVDD IOVSS VDD VSS
   handoff: netlist gilmer_fhb with 65 ports
   handoff: gilmer_fhb.v with 85 pads as in the pinout
   handoff: gilmer_fhb.lef, 4100 x 1700 um, 65 signal pins, 85 pin shapes on the bond pads
   handoff: gilmer_fhb_slow.lib, 1.08 V, 125.0 C, 65 pins, 119 timing groups, longest delay 9.022 ns
   handoff: gilmer_fhb_typ.lib, 1.20 V, 25.0 C, 65 pins, 119 timing groups, longest delay 5.569 ns
   handoff: gilmer_fhb_fast.lib, 1.32 V, -40.0 C, 65 pins, 119 timing groups, longest delay 3.782 ns
   handoff: gilmer_fhb_slow.spef for gilmer_fhb, capacitance unit 1.12 pF, 65 ports
   handoff: gilmer_fhb_typ.spef for gilmer_fhb, capacitance unit 1.0 pF, 65 ports
   handoff: gilmer_fhb_fast.spef for gilmer_fhb, capacitance unit 0.88 pF, 65 ports
   handoff: gilmer_fhb_func.sdc, clocks core_clk cpri_clk eth_rx_clk propagated, scan_en=0, test_mode=0
   handoff: gilmer_fhb_shift.sdc, clocks core_clk cpri_clk eth_rx_clk propagated, scan_en=1, test_mode=1
   handoff: gilmer_fhb_mbist.sdc, clocks core_clk cpri_clk eth_rx_clk propagated, scan_en=0, test_mode=1
   handoff: gilmer_fhb_power.v with 46342 cells and the supply ports IOVDD IOVSS VDD VSS
   handoff: views read back
   handoff: final.gds, 112,198,340 bytes, top gilmer_fhb, 4100 x 1700 um, 85 pin labels for 85 bond pads

Each timing model's run timed the flat netlist on its corner's SPEF before it wrote the model. The slow corner's setup slack is the +0.054 ns that the flow gave this layout (run "SRAM lead 0.7, corner RC" in the runs table), against +0.318 ns at the sign-off, which extracts the layout on its own.

.. code-block:: text

   handoff: slow flat timing, setup 0.054 ns, hold 0.275 ns
   handoff: slow inputs of eth_rx_clk, 19 ports, setup slack 5.562 ns, hold slack 0.946 ns
   handoff: slow outputs of cpri_clk, 18 ports, setup slack 4.025 ns, hold slack 4.497 ns, clock to output 4.547 to 5.501 ns
   handoff: slow outputs of eth_rx_clk, 10 ports, setup slack 2.313 ns, hold slack 4.926 ns, clock to output 4.976 to 6.237 ns
   handoff: typ flat timing, setup 3.386 ns, hold 0.172 ns
   handoff: fast flat timing, setup 3.653 ns, hold 0.078 ns
   handoff: fast inputs of eth_rx_clk, 19 ports, setup slack 7.346 ns, hold slack 0.382 ns
   handoff: fast outputs of cpri_clk, 18 ports, setup slack 7.243 ns, hold slack 1.629 ns, clock to output 1.679 to 2.283 ns
   handoff: fast outputs of eth_rx_clk, 10 ports, setup slack 5.977 ns, hold slack 1.803 ns, clock to output 1.853 to 2.573 ns

At every corner 904 drivers had no parasitics, all on nets without a wire, as in the first hand-off run.

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
     - contents
   * - ``gilmer_fhb.lef``
     - 19,967
     - 4,100 x 1,700 um, 65 signal pins and the 20 supply bond pads on 4 supply pins
   * - ``gilmer_fhb_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 133,345, 130,093, 130,424
     - one cell, 65 pins, 119 timing groups each
   * - ``gilmer_fhb.v``
     - 6,568,985
     - the final netlist, 65 ports
   * - ``gilmer_fhb_power.v``
     - 7,962,795
     - 46,342 cells with supply pins, 69 ports
   * - ``gilmer_fhb_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 79,289,393, 79,289,392, 79,289,393
     - 46,179 nets each
   * - ``gilmer_fhb_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - 20,527, 19,972, 20,527
     - 3 clocks each, propagated
   * - ``pinout.csv``
     - 9,502
     - 85 pads, committed as ``doc/pinout.csv``
   * - ``final.gds`` (listed, built by ``make gds``)
     - 112,198,340
     - top cell ``gilmer_fhb``, 85 pin labels

Changes from the first hand-off run
-----------------------------------

The first run wrote one SPEF at the nominal extraction and models at two corners, and its read-back compared pin names alone. Its SDC could not be read with the fast libraries alone, which stopped the timer at the first ``set_driving_cell`` line:

.. code-block:: text

   [ERROR STA-0115] set_driving_cell: no library is named sg13g2_stdcell_slow_1p08V_125C.

.. list-table::
   :header-rows: 1

   * - item
     - first run (539456f, 8 threads)
     - this run (31d0ae6, 3 threads)
   * - timing models
     - slow, fast
     - slow, typical, fast, each on its own corner's SPEF
   * - SPEF
     - one, nominal
     - one for each sign-off RC corner, capacitance 1.12, 1.0 and 0.88 times nominal
   * - SDC at the fast corner alone
     - stops (STA-0115)
     - reads
   * - pinout
     - none
     - 85 rows from the database, held to the specification
   * - read-back
     - pin names of LEF and models, supply ports of the power-aware netlist
     - also pads and cells of the netlist, LEF shapes and GDS labels on the bond pads, SPEF ports and units, SDC ports and case analysis, delays from slow to fast
   * - time
     - 17 s
     - 36 s

Bad inputs
----------

Each check was seen to fail once. The read-back and model checks below ran with a copy of the specification that has a pinout section in the order of the table, so that only the planted fault fails.

.. list-table::
   :header-rows: 1

   * - bad input
     - what the run printed
   * - the LEF with the pin ``frame_sync`` removed
     - ``FAIL gilmer_fhb.lef lacks 1: frame_sync`` and ``FAIL gilmer_fhb.lef has 84 pin shapes for 85 pads``
   * - the fast model replaced by the slow one under the fast library's name
     - ``FAIL the longest model delays do not fall from slow to fast: slow 9.0224 typ 5.56923 fast 9.0224``
   * - the pinout with the bond pad of ``rst_n`` moved by 1 um (GDS check alone)
     - ``FAIL ...final.gds: no label rst_n at 2604.000, 1595.000 um`` and ``FAIL ...final.gds: label rst_n at 2603.000, 1595.000 um is on no bond pad of the pinout``
   * - a specification whose north row gives ``frame_sync`` before ``rst_n`` and a count of 35
     - ``FAIL the specification gives north a count of 35 and lists 34 pads``, ``FAIL north pad 23: specification frame_sync, database u_pad_rst_n (rst_n)`` and the same for pad 24
   * - the specification as committed
     - ``FAIL doc/specification.rst: the specification has no section titled Pinout``

With the pinout section added to the copy and no fault planted, the same command ended without a failure.

Not met or not checked
======================

- The earlier run failed because the specification had no pinout section. The specification now has one (section Pinout), and the release run's check passed against it.
- The SPEF scales capacitance alone, as the routed repair and the sign-off do. Resistance is nominal at every corner.
- The models were not compared with flat timing of the netlist and SPEF at a top level, and the LEF abstract was not placed in another design.
- The pin figures above leave out the board's driver on the clock and data pins, which the sign-off includes.
- The scan chain order is no hand-off view.
