==================
Pad net extraction
==================

On the routed run at 1531b0d the flow's extraction put 1.86 pF on the pad net of ``core_clk``, where sign-off reads 0.24 pF, and the flow's clock latencies came out about 2 ns above sign-off's. The same held on the rebuilt run "baseline at 21d2003" (its routed repair's SPEF):

.. code-block:: text

   *D_NET *27200 1.61992
   *CONN
   *P core_clk I
   *I *74130:pad B *D sg13g2_IOPadIn
   *I *74435:pad I *D bondpad_70x70
   *CAP
   1 core_clk 0.0217406
   2 *27200:1 0.0791522
   3 *74435:pad 6.19411e-05
   4 *74130:pad 1.51897

The 1.62 pF on the net and the pad's input pin (up to 0.244 pF in the pad Liberty) make the 1.86 pF. All 65 pad nets carried 1.620 to 1.622 pF.

Cause
=====

A pad net joins the port, the bond pad and the pad cell's ``pad`` pin. The bond pad abuts the pad cell, so the net has no wire at all, and all that extraction can see is pin shapes. Extraction of that run's final database in a fresh session gave the ``core_clk`` pad net 0.023 pF. Read after the pad Liberty, alone or with the other libraries, the same extraction gave 1.62 pF, 1.52 pF of it on the pad pin. The RC settings of the platform, the mode constraints and the coupling options (a context depth of 0, no coupling search, resistance from the LEF) did not change the figure. Sign-off extracts without the libraries, and its 0.24 pF (0.244 pF for the late arrival, 0.195 pF for the early one) is the pad Liberty's pin capacitance alone.

The board's ``sg13g2_buf_4``, the driving cell of the constraints, drives each input pad net, so the extra 1.5 pF slowed every input pad, the three clock pads among them, by about 1.7 ns at the slow corner.

Fix
===

The routed repair writes the SPEF of the nets that have a wire and leaves the others out. The pad nets then keep the pad Liberty's pin capacitance, as at sign-off. The other nets left out are the unused SRAM outputs and the spare cells' outputs, which drive nothing. The hand-off SPEF is written the same way.

The routed repair was run again, with the fix, on the routed database of the run "baseline at 21d2003" (run "pad nets left out, same routes"):

.. list-table::
   :header-rows: 1

   * - figure, func mode, slow corner
     - baseline at 21d2003
     - pad nets left out, same routes
   * - ``core_clk`` latency (ns)
     - 3.83 to 4.58
     - 2.13 to 2.70
   * - ``eth_rx_clk`` latency (ns)
     - 3.22 to 3.71
     - 1.52 to 1.82
   * - ``cpri_clk`` latency (ns)
     - 3.05 to 3.50
     - 1.34 to 1.62
   * - setup before the routed repair (ns)
     - -0.742, TNS -2.023
     - +0.084, TNS 0
   * - setup before the routed repair, shift mode (ns)
     - -0.213, TNS -3.591
     - +1.668, TNS 0
   * - setup after the routed repair (ns)
     - +0.105
     - +0.272
   * - hold after the routed repair, fast corner (ns)
     - +0.104
     - +0.104

The worst setup before the routed repair was the 1.3 ns gap between the global-route estimate and the routed extraction that the routing record left unexplained. Most of it was the pad nets.

Sign-off on the same routes
===========================

``signoff run --only slack,electrical`` on the DEF of that routed repair failed setup, where the baseline had passed with +0.584 ns:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.041328 ns (at least 0), u_core.u_rma.addr_q[5]$_DFFE_PP_/Q to
        u_core.u_rma.read_word_q[0]$_DFFE_PP_/D; 2 of 16734 endpoints miss, by 0.05738 ns in all

The flow read this path at +0.272 ns both before and after the repair, above the 0.2 ns margin, so the repair left it alone. Its gates are weak and drive slow edges (``sg13g2_nand2_1`` into 170 fF with a 1.08 ns edge at sign-off), and it lost 0.31 ns between the nominal extraction and sign-off's maximum RC. In the baseline the false 1.5 pF made the repair rework the RMA logic along with the input and output paths, and the same path ended at +1.51 ns. That repair cost 307 cells and 5,139 um2 more than the one without the pad nets.

The routed repair now aims at 0.4 ns of setup slack. On the same routes (run "margin 0.4, same routes") sign-off passed:

.. list-table::
   :header-rows: 1

   * - figure
     - baseline at 21d2003
     - pad nets left out, same routes
     - margin 0.4, same routes
   * - setup after the routed repair, flow (ns)
     - +0.105
     - +0.272
     - +0.485
   * - setup at sign-off, func and mbist slow (ns)
     - +0.584 (run at 1531b0d)
     - -0.041
     - +0.152
   * - hold at sign-off, fast (ns)
     - +0.109 (run at 1531b0d)
     - +0.109
     - +0.109
   * - standard cells after the routed repair, area (um2)
     - 47,407, 866,614
     - 47,100, 861,475
     - 47,100, 861,486

The whole flow at 4cc70b0 (run "margin 0.4") read +0.425 ns after the routed repair, and sign-off passed slack and electrical with +0.061 ns of setup and +0.103 ns of hold. The worst path is again in the RMA read-word logic (``u_core.u_rma.engine_q[1]`` to ``read_word_q[15]``, through a ``sg13g2_nand3_1`` and a ``sg13g2_nor3_1`` with edges of 1.15 and 1.22 ns), and it lost 0.36 ns between the two extractions.

Not met or not checked:

- The 0.4 ns margin leaves 0.06 ns at sign-off on the run "margin 0.4". On paths with slow edges the extra capacitance of maximum RC costs far more than on others, and a fixed margin does not follow that. Timing the routed repair at maximum RC, or stronger gates in the RMA read-word logic, was not tried.
- The own checks' scripts extract as the flow did before, with the libraries loaded, and were not changed. Their latencies still carry the 1.7 ns, which the clock check's leads (differences of arrivals behind the same pad) do not see.
- Only slack and electrical were run at sign-off on these runs.
