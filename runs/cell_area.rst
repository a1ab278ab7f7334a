=========================
Cell area after placement
=========================

With the first cell region of 968 um the routed design filled 55.7% of the region's free rows (866,614 um2, run "routed, scan_en tree kept, 0.2 ns setup margin"), above the 53% target. Detailed placement ends near 800,000 um2, so the growth comes from the stages after it. The region now takes the whole core, and the area added after placement was read by stage and by kind of cell to find what could go. Every run started from the same synthesis netlist, and every run at 987 um placed the same 800,831 um2. The whole flows ran on 8 threads, and the trials of single stages on 4.

Whole core, same stages
=======================

With ``CELL_REGION_HEIGHT=987`` and no other change (run "whole core, same stages", commit afb2a4b), the routed design holds 856,547 um2 in 1,616,384 um2 of free rows. That reads as 53.0% and passes the utilization check by 136 um2. Sign-off passed slack, electrical and clocks at +0.084 ns of setup (func and mbist, slow) and +0.109 ns of hold (fast).

The cells were sorted by their names, which each stage gives its own cells: ``clkbuf`` and ``clock_trunk`` for the trees, ``hold`` for hold repair, ``rebuffer``, ``fanout``, ``load_slew`` and ``remap`` for the other repairs, ``scan_en_buffer``, ``spare_`` and the tie cells. The rest is the synthesized logic with its scan flops.

.. list-table::
   :header-rows: 1

   * - kind (um2)
     - detailed placement
     - clock trees
     - global route
     - routed repair
   * - clock trees
     - 0
     - 20,704
     - 20,704
     - 20,704
   * - hold cells
     - 0
     - 25,168 (1,682)
     - 27,497 (1,865)
     - 28,045 (1,933)
   * - other repair buffers
     - 47,588
     - 45,044
     - 47,566
     - 47,532
   * - scan_en tree
     - 10,034
     - 10,790
     - 10,790
     - 10,790
   * - spare groups
     - 0
     - 0
     - 7,415
     - 7,415
   * - all standard cells
     - 800,831
     - 843,711
     - 855,965
     - 856,547

Hold cells are the largest growth after the clock trees. At the clock tree stage they go to these endpoints:

.. list-table::
   :header-rows: 1

   * - endpoints
     - hold cells
     - area (um2)
   * - SRAM data, address and BIST inputs
     - 1,241
     - 18,975
   * - Ethernet input registers (19 inputs)
     - 68
     - 1,061
   * - scan inputs of flops
     - 36
     - 396
   * - other
     - 337
     - 4,736

Hold into the SRAMs
===================

The SRAMs' hold times are long at the slow corner, and the slow corner decided the padding. Before the repair at the clock tree:

.. code-block:: text

   u_core.u_reorder.u_bank_3.a_din_q[5]$_DFF_P_/Q (sg13g2_sdfrbpq_1)    0.375    2.731
   u_core.u_reorder.u_bank_3.u_macro/A_DIN[5]                         0.001    2.732   data arrival time
   u_core.u_reorder.u_bank_3.u_macro/A_CLK                                      2.393
   library hold time                                                  0.886    3.279
   slack (func_slow)                                                           -0.547
   slack (func_fast, hold time 0.338)                                          -0.198

The lead of the SRAM clock pins was 0.15 ns. The data pins of every bank need about 0.66 ns at the slow corner (0.886 ns of hold, less 0.375 ns from the register, with 0.05 ns of uncertainty and the 0.1 ns hold margin of the repair), so the repair put about two delay cells (most of them ``sg13g2_dlygate4sd3_1``, 16.3 um2) on most SRAM inputs. The write registers sit beside the SRAM pins and the write paths have several ns of setup slack, so the lead can grow. The clock tree stage was run with other leads on the placed database of "whole core, same stages" (run "lead trials at the clock tree"):

.. list-table::
   :header-rows: 1

   * - lead (ns)
     - hold cells, area (um2)
     - clock trees (um2)
     - all cells (um2)
     - core_clk latency below the trunk (ns)
     - setup after repair, func slow (ns)
   * - 0.15
     - 1,682, 25,168
     - 20,704
     - 843,711
     - 0.98 to 1.18
     - +0.599
   * - 0.7
     - 913, 12,300
     - 20,847
     - 830,640
     - 0.63 to 1.37
     - +1.115
   * - 0.9
     - 326, 4,690
     - 26,267
     - 830,730
     - 0.63 to 1.58
     - +1.133
   * - 1.1
     - 344, 5,249
     - 26,470
     - 831,380
     - 0.80 to 1.96
     - +0.256

The tree builder cannot clock the SRAM pins much earlier than 0.63 ns below the trunk, so it makes a larger lead by clocking the registers later. Beyond 0.7 ns the hold cells saved are spent on the tree, and the core_clk registers move later against the pads and the other two clocks. The lead is 0.7 ns (commit 9a89bac). The setup slack grows with it, because the SRAM read path, the worst path of placement, gains the lead.

Routed repair at sign-off's RC
==============================

The routed repair read the nominal extraction at both corners and aimed at 0.4 ns of setup slack. On "whole core, same stages" it ended at +0.427 ns, where sign-off read +0.084 ns. The platform has no rules for maximum RC. Sign-off extracts with the same nominal rules and via resistances as the flow and writes the slow corner's SPEF with ``*C_UNIT 1.12 PF`` and the fast corner's with ``*C_UNIT 0.88 PF``. The routed repair now writes the same two copies of its extraction and reads each into the scenes of its corner, and it aims at 0.05 ns of setup and hold slack.

On the routes of "whole core, same stages" (run "corner RC on the same routes") the slow corner read -0.741 ns before the repair, on the RMA read-word logic:

.. code-block:: text

   _52262_/Y (sg13g2_nand2b_1)   0.165 pF   1.533 ns edge   1.245 ns
   u_core.u_rma.read_word_q[9]$_DFFE_PP_/D                               -0.741 slack (func_slow)

The repair mended it with 16 upsized cells and added 94 hold cells, and ended at +0.052 ns. The same view of that run's final database read -0.078 ns, where sign-off read +0.084 ns. On the same routes the flow's extraction reads about 7% more capacitance a net than sign-off's, so with the sign-off factors the flow is the more pessimistic of the two, by 0.16 ns on the worst slack.

Trials not kept
===============

- The tree builder's ``-no_tree_balance``, which stops a tree from waiting for a later one, left all three trees as they were (``eth_rx_clk`` 1,471 to 1,490 ps below its pad in both). The Ethernet inputs are timed at the ``eth_rx_clk`` pin with a minimum delay of 0, so they need hold cells as long as that tree is as deep as it is. Its latency comes from its own branch to the return-stream registers in the north band, which sit on port paths as the input registers do, so sign-off's clock check wants both clocked alike. It does not come from balancing against ``core_clk``. The 19 inputs keep 89 hold cells (1,410 um2) in the final run.
- A hold margin of 0.05 ns at the clock tree and at global route (run "SRAM lead 0.7, hold margin 0.05") gave 839,621 um2 at global route, 3,012 um2 less. The routed repair then found 0.008 ns of hold at the fast corner and added 422 hold cells, and the run ended at 843,050 um2 with +0.071 ns of hold at sign-off. The margin stays at 0.1 ns.

Result
======

Run "SRAM lead 0.7, corner RC" (commit ad975eb), ``make final FLOW_BUILD=build/p5``:

.. list-table::
   :header-rows: 1

   * - stage
     - whole core, same stages (um2)
     - SRAM lead 0.7, corner RC (um2)
   * - detailed placement
     - 800,831
     - 800,831
   * - clock trees
     - 843,711
     - 830,640
   * - spare groups
     - 851,126
     - 838,055
   * - global route
     - 855,965
     - 842,633
   * - routed repair, final
     - 856,547 (47,020 cells)
     - 843,981 (46,245 cells)
   * - utilization of 1,616,384 um2
     - 53.0%
     - 52.2%
   * - hold cells, final
     - 1,933, 28,045
     - 1,218, 15,431
   * - clock trees, final
     - 20,704
     - 20,847

The routed repair read -1.376 ns at the slow corner before it ran, at nine endpoints in the RMA logic behind one weak gate, which one upsized cell mended, and ended at +0.054 ns of setup and +0.078 ns of hold (fast). ``signoff run --only slack,electrical,clocks`` on ``build/p5/final.def`` passed 60 of 60 slack items, 28 of 28 electrical items and 27 of 27 clock items:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
   * - func
     - +0.318
     - +0.320
     - +3.715
     - +0.108
   * - shift
     - +1.732
     - +0.320
     - +5.616
     - +0.108
   * - mbist
     - +0.318
     - +0.320
     - +3.715
     - +0.108

The worst setup path is ``u_core.u_rma.reg_addr_q[1]`` to ``length_q[5][6]``, and the worst hold path the second stage of ``u_ret_core_sync``. The mean ``core_clk`` arrival at the slow corner is 2.77 ns, where it was 2.55 ns on "whole core, same stages", and the port skew is 0.038 ns. The utilization check (52.2%), the spare check (61 of 61 tiles, 0.88% of the cell area), the decap check (88.4% of the rows left empty after detailed placement), the floorplan check (49.4% at detailed placement) and the equivalence of the placed netlist passed.

Not met or not checked:

- The routed netlist (``EQ_STAGE=final``) is not proven equal to the RTL. The equivalence checker finds a difference at the ``scan_out`` pads, with ``scan_out_gate_0`` and the ``scan_en`` buffers among the suspects. The committed flow's routed netlist at 968 um fails in the same way, so the fault is older than these changes, and it was not traced.
- The global-route estimates still use the platform's nominal layer values at both corners, and the hand-off SPEF and the own checks' extraction stay nominal.
- Sign-off groups other than slack, electrical and clocks were not run on this DEF.
