===
ECO
===

An ECO changes a released layout with the least change of masks. Each ECO stands on the frozen database of its release, which make still builds from the release's RTL and scripts. The RTL and testbench changes are patches in ``eco/``, which make applies to a copy under ``build/eco2/source``. The ECO's script edits the routed database, and the ECO level has a sign-off configuration of its own (``signoff/gilmer_fhb_eco2.toml``) with the same limits as the frozen design.

ECO 2: BIST done after its last compare
=======================================

ECO 2 makes release 1.3 from release 1.2's routed database. It is a metal-only change on two spare groups: no cell is added, removed or moved, and only Metal1 to Metal4 and Via1 to Via3 change.

BIST done
---------

In release 1.2 the BIST sequencer (``u_core.u_mbist``) sets ``done_q`` on the edge that issues the last read of the last March element. That read still passes ``bus_read_q``, ``check_q[0]``, ``check_q[1]``, ``check_q[2]`` and ``compare_q`` before ``fail_q`` can take it. A fault that only the last element sees therefore reaches ``status[1]`` up to five cycles after ``status[0]`` rises, and a tester that samples both pins when done rises passes a part with a fault in the last addresses. Release 1.3 holds done low until that pipeline is empty (specification, Release 1.3). The RTL patch (``eco/rtl.patch``) adds no register:

.. code-block:: systemverilog

   assign compare_pending = bus_read_q | (|check_q) | compare_q;
   assign done = done_q & ~compare_pending;

``done`` feeds only the D input of ``u_core.status_q[0]``, through the mode multiplexer that selects BIST done in test mode and frame lock otherwise. ``done_q`` keeps its own hold path. The testbench patch (``eco/tb.patch``) makes each BIST fault pass of the ``mbist`` run require ``status[1]`` at 1 on the cycle where ``status[0]`` rises, and the fault-free run require ``status[1]`` at 0 on that cycle and on each of the 64 cycles after it, with done after exactly 5,129 cycles. The 16-cycle acceptance of release 1.2 is gone, and nothing else of the testbench is loosened.

The function is an AND of ``done_q`` with five inverted inputs, and it needs no flip-flop. The registers involved lie between x = 2,163 and 2,234 um and y = 450 and 510 um, and the spare group of tile (9, 0) stands at x = 2,243 to 2,262 um, y = 453.6 um. Its seven logic cells make the function, and its flop and tie cells stay as they are.

.. list-table::
   :header-rows: 1

   * - spare cell
     - inputs
     - output
   * - ``spare_9_0_nor2_0``
     - ``bus_read_q``, ``check_q[0]``
     - 1 when neither holds a read
   * - ``spare_9_0_nor2_1``
     - ``check_q[1]``, ``check_q[2]``
     - 1 when neither holds a read
   * - ``spare_9_0_nand2_0``
     - the two NOR2 outputs
     - 1 while a read is ahead of the compare stage
   * - ``spare_9_0_inv_0``
     - ``compare_q``
     - 1 when the compare stage is empty
   * - ``spare_9_0_nand2_1``
     - ``done_q``, the inverter's output
     - 0 when done is set and the compare stage is empty
   * - ``spare_9_0_inv_1``
     - the NAND2's output
     - 1 when done is set and the compare stage is empty
   * - ``spare_9_0_mux2``
     - S: the pending NAND2, A0: ``spare_9_0_inv_1``, A1: the group's tie-low net
     - BIST done as the patched RTL defines it, to pin B1 of ``_41671_``

``_41671_`` is the cell of release 1.2's netlist that takes ``done_q`` into the status multiplexer.

A frame_sync edge on the last cycle of a basic frame
----------------------------------------------------

The ECO's own testbench runs found a second fault of release 1.2. The patched RTL shifts the later part of the ``mbist`` run by 40 core cycles, and one of its ``frame_sync`` probes then fell on a phase where no K28.5 followed ("no K28.5 followed a frame_sync edge"). Release 1.2's RTL with the testbench delayed by the same 40 cycles fails in the same way, so the fault was there before the change. In ``fhb_framer`` an edge whose synchronized pulse ``sync_edge_q`` is high while ``cycle_q`` is 31 sets ``sync_after_q``, but the same cycle moves ``sync_after_q`` into ``sync_this_q`` and clears it, and the later assignment wins. The edge is lost. The RTL patch moves such an edge straight into ``sync_this_q``, so that it takes the boundary after the next, like every edge after the read cycle:

.. code-block:: systemverilog

   sync_this_q <= sync_after_q | sync_edge_q;

The testbench patch adds a phase to the ``sync`` run that puts one edge on each of the 32 cycles of a basic frame and requires BF 0 at the pins 32 to 63 cycles after each, with the pin latency taken off. In release 1.2's netlist the next state of ``sync_this_q`` is net ``_21570_`` and the decode of ``cycle_q`` = 31 is net ``_02644_``. Three cells of the spare group of tile (8, 0), at x = 2,043 um, y = 453.6 um, make the new next state, and the group's other five cells stay tied.

.. list-table::
   :header-rows: 1

   * - spare cell
     - inputs
     - output
   * - ``spare_8_0_nand2_0``
     - ``sync_edge_q``, ``_02644_``
     - 0 for an edge on the last cycle
   * - ``spare_8_0_inv_0``
     - ``_21570_``
     - the old next state, inverted
   * - ``spare_8_0_nand2_1``
     - the two outputs above
     - the new next state, to the D pin of ``sync_this_q``

The script
----------

``eco/eco2.tcl`` starts from release 1.2's ``final.odb`` as make builds it, whose DEF make rebuilds byte for byte. The table ``eco/spare_connections.txt`` lists each pin that the ECO moves, with its net in release 1.2 and after the ECO, and the script stops if a pin is not on the release 1.2 net that the table gives, so it cannot run on another database. It lifts dont-touch from each cell and net that it changes, moves the pins inside an incremental global route, and routes in detail. A net that loses a pin (three tie nets of the two groups, ``done_q`` and ``_21570_``) loses its wires and is routed again whole. A net that only gains a pin keeps its wires, and the router adds a branch, so the upper layers of long nets such as ``_02644_`` stay as they are. Twelve nets of release 1.2 change pins and ten are new. A metal-only change can add no diode, so an antenna violation stops the stage. The stage writes ``eco2.odb`` and its DEF, extracts parasitics for the clock spread check, and reports the slack of the paths through the two moved pins of release 1.2's cells. The merged GDS, seal ring and metal fill are then made by release 1.2's own steps (``make eco2-gds``).

Sign-off and checks
-------------------

The ECO level's sign-off (``signoff/gilmer_fhb_eco2.toml``) includes the same limits, modes and corners as release 1.2, names the patched copy (``eco/design.json``) and the patched RTL's own synthesis for equivalence. Its ``[frozen]`` table holds ports, pins, pin order, outline, placement, the clock tree and the base layers to release 1.2's final DEF, and holds the metal and via layers above Metal4, which the ECO's wires do not use. Its goals keep cells added, removed and moved at 0, and the nets rerouted at 24 at most: the plan's 22 and two neighbours that the router may move. ``make eco2-checks`` runs the project's own checks on the ECO database (utilization, spares with the ECO's table, decap, clocks, signal layers, GDS, clock spread, scan shift, scan capture against the patched RTL and the reset state) and compares the ECO's merged GDS with release 1.2's layer by layer (``make compare-masks``), allowing only Metal1 to Metal4 and Via1 to Via3 to differ.
