==================================
Clock spread on the 255-row region
==================================

Release 1.2 cuts the cell region from the whole core to 255 rows (Floorplan manual, Cell region height). The first flow run on the new region met timing and the utilization window, but its clock trees came out wider than release 1.1's on both gated clocks, so ``make clock-spread`` failed. Every run below is ``make final gds THREADS=8`` on the RTL of release 1.1, and the figures come from ``make clock-spread`` on its ``final.odb`` and ``eco_slow.spef`` (slow corner, functional mode) and from the utilization check. Runs 3 to 7 were made on working states of ``flow/eco.tcl`` between commits 3bdb9a6 and 0d7dcc4, whose scripts are not kept.

.. list-table::
   :header-rows: 1

   * - run
     - routed repair
     - ``core_clk`` spread (ns)
     - ``eth_rx_clk`` spread (ns)
     - utilization
   * - 1, "region of 257 rows" (setting 972)
     - as in release 1.1
     - not read
     - not read
     - 52.30%
   * - 2, "region of 255 rows" (f3bd3b4)
     - as in release 1.1
     - 0.338 (2.552 to 2.890)
     - 0.127 (1.906 to 2.033)
     - 53.09%
   * - 3, "leaf buffers in the first pass"
     - one ``sg13g2_buf_1`` ahead of every register more than 0.26 ns before the latest, beside the gate buffers
     - 0.501
     - 0.297
     - 53.67%
   * - 4, "second pass, buffers among the registers"
     - a second pass on the repaired routes, one ``sg13g2_buf_2`` at the centre of each leaf net's early registers
     - 0.292
     - 0.195
     - 53.27%
   * - 5, "second pass, buffer sizes"
     - as 4, the buffer sized up to ``sg13g2_buf_16`` until the registers stay 0.03 ns under the latest
     - 0.282
     - 0.118
     - 53.29%
   * - 6, "smaller drivers first"
     - as 5, but a leaf net of early registers alone first takes a smaller driver
     - 0.302
     - 0.106
     - 53.08%
   * - 7, "aim 0.24 ns" (3bdb9a6)
     - as 6, with the ``core_clk`` aim at 0.24 ns
     - 0.266
     - 0.106
     - 53.00%
   * - 8, "slew bound" (0d7dcc4)
     - as 7, no driver or buffer that leaves a clock slew over 0.22 ns at the slow corner
     - 0.266 (2.624 to 2.890)
     - 0.106 (1.927 to 2.033)
     - 53.00%

In run 2 the latest ``core_clk`` registers were the ten of bank 1's BIST port bank (2.872 to 2.890 ns), 0.73 ns behind their gate's clock pin, and the earliest were 35 ungated registers on seven leaf nets at 2.552 to 2.559 ns. On ``eth_rx_clk`` six ungated leaf nets of eight registers each sat at 1.906 to 1.931 ns. A late bank cannot be brought forward with a buffer, so the repair delays the early end.

Run 3 inserted the buffers in the same pass as the gate buffers of the routed repair, on arrivals read before either. The registers behind the 48 early gates were counted early too and were delayed twice, and a ``sg13g2_buf_1`` left at its net's driver took up to 0.4 ns on a long wire. The cells grew by 9,400 um2 and the repair's own view read -0.036 ns of setup slack at the slow corner before it repaired. Run 4 moved the step into a pass of its own on the routes that the first pass had repaired, with the buffer at the centre of the early registers. On the ``eth_rx_clk`` leaf nets of eight registers a ``sg13g2_buf_2`` took 0.2 ns and put them past the latest register. Run 5 sized the buffer up, but even ``sg13g2_buf_16`` adds about 0.1 ns, more than those nets lacked. Run 6 takes a smaller driver first, which keeps the net's routes and adds a few tens of ps a step. Its ``core_clk`` came out at 0.302 ns, because single registers of the return FIFO's words 20 and 26 just inside the 0.26 ns aim came out up to 0.04 ns earlier on the second routes. Run 7 aims at 0.24 ns and met both spreads, but sign-off's clock check then failed on clock slew (``slew/func/typ_1p20V_25C: 155.75 ps (at most 150), u_core.u_ret_tx.count_q[3]$_DFFE_PN0P_/CLK; 8 of 8133 pins over``), where the driver of the return counter bank had been taken down to ``sg13g2_buf_1``. That pin read 0.258 ns at the slow corner, so the slow corner reads about 1.65 times the typical one, and run 8 bounds the slow slew at 0.22 ns. Its worst register clock slew at the slow corner is 0.187 ns.

Run 8 adjusted 285 leaf nets: 241 took a smaller driver and ended at ``sg13g2_buf_4`` (194), ``sg13g2_buf_2`` (10) or ``sg13g2_buf_1`` (37), 43 took a buffer (42 ``sg13g2_buf_2``, one ``sg13g2_buf_8``), and one net of six ``eth_rx_clk`` registers was left early, since any buffer would have passed the latest register. The router found 0 markers after the second pass. Sign-off on run 8, ``--only slack,electrical,clocks,corners,parasitics``: every item passed, setup +0.386 ns and hold +0.090 ns, ``clocks 27 of 27 items passed``. ``cpri_clk`` spreads 0.009 ns in every run.

Not run: the whole sign-off on these layouts, which the release run of release 1.2 makes on its own build.
