==============
Hand-off views
==============

``make handoff`` first ran on the run "strips removed, pad nets left out" (commit 539456f). It took 17 s on 8 threads, and the read-back session printed:

.. code-block:: text

   handoff: netlist gilmer_fhb with 65 ports
   handoff: gilmer_fhb.lef with 65 signal pins
   handoff: gilmer_fhb_slow.lib with 65 pins
   handoff: gilmer_fhb_fast.lib with 65 pins
   handoff: gilmer_fhb_func.sdc read, 3 clocks
   handoff: gilmer_fhb_shift.sdc read, 3 clocks
   handoff: gilmer_fhb_mbist.sdc read, 3 clocks
   handoff: gilmer_fhb_power.v with 47085 cells and the supply ports IOVDD IOVSS VDD VSS
   handoff: views read back

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
     - contents
   * - ``gilmer_fhb.lef``
     - 19,967
     - 4,100 x 1,700 um, 65 signal pins and 4 supply pins
   * - ``gilmer_fhb_slow.lib``
     - 133,189
     - one cell, 65 pins, 119 timing groups
   * - ``gilmer_fhb_fast.lib``
     - 130,692
     - one cell, 65 pins, 119 timing groups
   * - ``gilmer_fhb.v``
     - 6,620,897
     - 47,085 cells
   * - ``gilmer_fhb_power.v``
     - 8,036,997
     - the same cells with supply pins, 69 ports
   * - ``gilmer_fhb.spef``
     - 81,756,582
     - 46,925 nets
   * - ``gilmer_fhb_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - 21,767, 21,212, 21,767
     - 3 clocks each, propagated

On the run "margin 0.4" (commit 4cc70b0) the read-back printed the same lines, with 47,798 cells in the power-aware netlist.

Read back against the gate netlist, 904 drivers had no parasitics in the SPEF, all on nets without a wire. 96 drive the 65 pad nets (the pads' ``pad`` pins, which are bidirectional, and the 31 input ports), 320 are unused SRAM outputs (32 on each bank and descriptor SRAM) and 488 are spare-cell outputs.

Not met or not checked:

- The timing models carry no path exceptions given with ``-to``, as the tool warned, so ``status`` has plain clock-to-output arcs from ``core_clk`` in place of its 8.138 ns bound.
- The four ``scan_out`` pins have no timing arcs in either model, because functional mode holds ``scan_en`` low.
- The models were not compared with flat timing of the netlist and SPEF.
- The abstract LEF was read back, but not placed in another design or checked against the GDS.
