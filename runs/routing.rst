=======
Routing
=======

The stages after detailed placement were first run at commit 8b3221d with the clock tree, spare and global-route scripts as drafted, then with the changes below (commit b6b6b3f). Every run used 8 threads.

SRAM read registers and clock trees
===================================

Moving the 400 read-data registers next to their macro pins took the worst ``core_clk`` slack at placement from +0.51 to +0.65 ns (ideal clocks). The worst path is now the macro alone:

.. code-block:: text

   u_core.u_reorder.u_bank_2.u_macro/B_DOUT[21]    6.906   (clock to output)
   u_core.u_reorder.u_bank_2.dout_q[21]/D           6.907
   library setup time                              -0.335
   slack                                            0.647

The tree builder built the three trees in 7 s. It balanced the local trees against the ``core_clk`` tree, so ``eth_rx_clk`` and ``cpri_clk`` came out at 1.6 and 1.3 ns from their pads, and hold repair padded the 19 Ethernet inputs. After the tree, repair met setup and hold in all six scenes with 1,493 hold buffers (0.9% of the cell area).

.. code-block:: text

   CTS-0901  Latency  997.5 - 1183.8 ps, skew 186.3 ps    core_clk, 7,015 sinks below the trunk
   CTS-0901  Latency 1600.4 - 1630.7 ps, skew  30.2 ps    eth_rx_clk, 724 sinks
   CTS-0901  Latency 1255.4 - 1265.0 ps, skew   9.6 ps    cpri_clk, 53 sinks

Global route overflow
=====================

With the global-route reserves of 65% on Metal1 and Metal2, 50% on Metal3 and 15% above, the first route ended over the adjusted capacity:

.. code-block:: text

   GRT-9010  821 gcell edges exceed the adjusted capacity by 1525 tracks; all have free tracks.
   GRT-9011  Tightest area (2246.4, 1022.4) (2275.2, 1051.2) um: 126% of what detailed routing can fill

1,102 of the 1,525 tracks were on Metal2. The congestion report put nearly all of them in the centre gap of row B (x = 1,826 to 1,906 um) and at its two mouths, as vertical overflow. 724 nets join the north band to the channel. The SRAMs block Metal1 to Metal4, so these nets cross row B in its three gaps or on TopMetal1 over the macros, and most of them take the centre gap. The ``core_clk`` trunk ran down the same gap. Lower reserves in the gaps alone (region adjustments) did not help, because the region adjustment is taken on top of the layer's.

The detailed router completed this overflowing route with no violation in 27 s, so the reserves, which exist to shorten detailed routing, could be cut. With 40%, 25% and 20% on Metal1 to Metal3 and none above, and the trunk moved to the row B gap nearest the pad, one gcell edge at the corner of a row B macro stays one track over its adjusted capacity, with free tracks left.

Sign-off on the first routed run
================================

On extracted routes the flow read every scene met after the routed repair (setup +0.065 ns, hold +0.097 ns). ``signoff run --only slack,electrical,clocks`` on that DEF found two faults:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.059702 ns, u_core.u_seq_window.open_flow_q[0]$_DFFE_PP_/Q to
        u_core.u_seq_window.bitmap_q[6][8]$_DFF_PN0_/D; 8 of 16733 endpoints miss, by 0.255 ns in all
   fail slew/func/slow_1p08V_125C: 27 pins over; worst scan_en_buffer_2_1092/A 3.115 ns (at most 2.507)

Sign-off times the slow corner on maximum RC, about 11% over the nominal rules that the flow extracts with, and the path read 0.12 ns worse there. The repairs now aim at 0.2 ns of setup slack, at the clock tree, at global route and on the routed design.

``scan_en`` is held by case analysis in every mode, so it has no timing, and the first setup repair after the tree sized its buffers down for area (most to ``sg13g2_buf_1``). Repair does not fix slew on a net under case analysis. The clock-tree stage now gives the upper levels of the tree ``sg13g2_buf_4`` and keeps the whole tree with dont_touch.

.. list-table::
   :header-rows: 1

   * - figure
     - draft stages
     - reserves cut, trunk moved
   * - global route overflow (tracks, gcell edges)
     - 1,525 on 821
     - 1 on 1
   * - detailed route violations
     - 0
     - 0
   * - antenna violations after routing
     - not run
     - 0
   * - setup, flow's extraction (ns)
     - not run
     - +0.065
   * - setup at sign-off, func slow (ns)
     - not run
     - -0.060
   * - slew faults at sign-off
     - not run
     - 27, on the scan_en tree

Routed run with both fixes
==========================

At commit 1531b0d, ``make final`` rebuilt every stage in build/flow. ``signoff run --only slack,electrical`` on ``build/flow/final.def`` passed both groups, 60 of 60 slack items and 28 of 28 electrical items:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
   * - func
     - +0.584
     - +0.325
     - +3.660
     - +0.109
   * - shift
     - +1.877
     - +0.325
     - +5.378
     - +0.109
   * - mbist
     - +0.584
     - +0.325
     - +3.660
     - +0.109

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells (without decap and fill), area
     - 47,407, 866,614 um2, 55.7% of the free rows
   * - spare groups
     - 61 of 10 cells, 7,415 um2, 0.87% of the cell area
   * - decap in the cell region
     - 647,117 um2, 93.1% of the 695,440 um2 of rows left empty after the routed repair
   * - decap in the decap band
     - 64,048 um2 of 64,066 um2
   * - global route overflow
     - 1 track on 1 gcell edge, over the adjusted capacity only
   * - detailed route violations, antenna violations
     - 0, 0
   * - stage times (s): registers, tree, spares, global route, decap, detailed route, antennas, routed repair, final
     - 2, 45, 6, 33, under 5, 30, under 5, 29, 5

The flow's own extraction read the worst setup slack as +0.105 ns and the sign-off as +0.584 ns. On the flow's extraction the pad net of ``core_clk`` carries 1.86 pF, against 0.24 pF at sign-off, so the flow's clock latencies (3.8 to 4.6 ns for ``core_clk`` at the slow corner) are about 2 ns above sign-off's. The difference has not been traced.

Not met or not checked:

- Two tiles of the cell region, at (355, 555) and (355, 955), hold only the 10 um of rows between the core's west edge and the halos of ``u_bank_0`` and ``u_bank_4``. The spare flop is 12.96 um wide, so these tiles have no spare group.
- One gcell edge at a corner of a row B macro stays one track over the global router's adjusted capacity, with free tracks left.
- The global-route estimate of setup (+0.55 ns) and the routed extraction (-0.74 ns before the routed repair) disagree by 1.3 ns, and the paths behind it were not read.
- The sign-off groups routing, antenna, placement, clocks, power, ir, drc and lvs were not run on this DEF. ``clocks`` passed (27 of 27) on the run "reserves cut, trunk moved".
- The decap share is measured against the rows left empty after the routed repair (695,440 um2), not after detailed placement (757,145 um2 at 799,211 um2 of cells). Against the latter it is 85.5%.
