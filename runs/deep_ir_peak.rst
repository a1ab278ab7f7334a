======================================================
Derivative gilmer_fhb_deep, peak power and static drop
======================================================

The derivative is held to the base's requirement: each rail's static drop stays within 2% of 1.2 V (24 mV) at 1.25 times the power of the peak workload, eight flows at line rate, reordered, with the rebuilder busy every cycle. ``make deep-ir-peak`` runs the base's rules (run record "Peak power and static IR drop") in the derivative's flow build, ``build/deep/flow``, with the derivative's RTL, testbench, SRAM models and feed points (``signoff/gilmer_fhb_deep.toml``, ``[power.sources]``). It reads the final database as it stands and writes the maps ``doc/ir_map_deep_VDD.csv``, ``doc/ir_map_deep_VSS.csv``, ``doc/images/ir_deep_VDD.png`` and ``doc/images/ir_deep_VSS.png``, beside the base's.

Rings in the upper rows
=======================

The workload sets each flow's ring of three extents of 150 words at word 512 f. In the derivative's pool of eight 1,024-word banks that puts two flows in each of banks 0 to 3, the odd flows in words 512 to 961, and leaves banks 4 to 7 idle. No bench run puts eight flows at line rate in the upper rows, and the bench's classes cannot be reached from a bound module, so the span runs on a copy of the derivative's bench in the build folder, patched by ``deep/workload_rings.patch``. The copy takes the workload's bases from ``+ring_base`` and ``+ring_stride`` (0 and 512 when absent, the bench's own), and ``make deep-ir-peak`` gives 574 and 1,024, so each ring ends at the top word of its own bank. The signed-off bench is not changed.

``deep/power_pool.sv`` is bound into every 1,024-word bank of the final netlist's run. It counts the functional writes at port A and reads at port B over the dumped span, and the run fails unless every bank is both written and read above word 511.

Run
===

In a clone at aa36a0d with an empty build folder, ``make deep-final DEEP_THREADS=4`` rebuilt the derivative's routed DEF of the first pass and the record run (SHA-256 ``6a85ec2c...``) from 21:11 to 21:14 UTC on 22 December 2026. ``make deep-ir-peak DEEP_THREADS=4`` at df94722, with the folder ``build/deep/flow/ir_peak`` removed first, took 58 s (21:46:57 to 21:47:55 UTC) and passed. The maps in ``doc/`` are this run's.

.. code-block:: text

   span: basic frames 2404 to 2981 of the run, 578 in all
   span: ingress valid on 88.4% of eth_rx_clk cycles, 4342 pool writes
   span_ns 619484.905 770005.353
   pool: bank 0, 450 writes and 542 reads in the span, 450 and 542 of them above word 511
   pool: bank 7, 592 writes and 542 reads in the span, 592 and 542 of them above word 511
   pool: 4342 writes and 4336 reads above word 511 in the span, of 4342 and 4336
   annotated pins: 171609 of 171671 (99.96%)
   VDD scaled: 20.831 mW, worst 2.896 mV (0.241% of 1.2 V) at clkbuf_5_3_0__01022_ (1861.2, 925.6), mean 1.000 mV over 134393 pins
   linear VDD: scaled drop = 1.25 x peak drop to within 0.0010 mV, pass
   limit VDD: 0.241% at 1.25 x peak, within 2% of 1.2 V, pass
   VSS scaled: 20.831 mW, worst 2.788 mV (0.232% of 1.2 V) at clkbuf_5_3_0__01022_ (1861.2, 922.7), mean 0.824 mV over 134381 pins
   linear VSS: scaled drop = 1.25 x peak drop to within 0.0010 mV, pass
   limit VSS: 0.232% at 1.25 x peak, within 2% of 1.2 V, pass

The span is the base's: basic frames 2,404 to 2,981, from 619,484.905 to 770,005.353 ns, 150,520.448 ns or 18,496 core cycles (578 basic frames of 32). It is the same with the bench's own bases. Every bank is written 450 to 600 times and read 542 times in the span, all of them above word 511, and the netlist's testbench notes match the RTL run's.

Power of the span
=================

The router's power report on the final database at the typical corner (1.2 V, 25 C), against release 1.2's peak span (run record "Peak power and static IR drop", section Release 1.2).

.. list-table:: Power of the peak span by group (mW)
   :header-rows: 1

   * - group
     - release 1.2
     - derivative
   * - sequential
     - 5.281
     - 5.231
   * - combinational
     - 1.852
     - 2.009
   * - clock
     - 8.843
     - 9.242
   * - macro
     - 0.153
     - 0.182
   * - pad
     - 17.612
     - 17.599
   * - total
     - 33.741
     - 34.264
   * - core grid (total less pads)
     - 16.129
     - 16.665
   * - core grid at 1.25 times
     - 20.162
     - 20.831

The core grid carries 0.54 mW (3.3%) more than release 1.2's, most of it in the clock trees (+0.40 mW) and the combinational logic (+0.16 mW). The difference was not traced to units.

Static drop
===========

.. list-table:: Worst static drop at 1.25 times the peak span's power, typical corner
   :header-rows: 1

   * - rail
     - release 1.2
     - derivative
     - worst 100 um tile of the derivative
   * - VDD
     - 2.647 mV, 0.221%
     - 2.896 mV, 0.241%
     - (1800, 900) um: worst 2.896 mV, mean 1.442 mV over 542 pins
   * - VSS
     - 3.063 mV, 0.255%
     - 2.788 mV, 0.232%
     - (1800, 900) um: worst 2.788 mV, mean 1.277 mV over 563 pins

Both rails are within the 24 mV budget by a factor of more than eight. Both worst pins are on the clock buffer ``clkbuf_5_3_0__01022_`` in the 80 um gap between banks 1 and 2, about 0.6 mm north of the south feed points. At the span's own power the worst drop is 2.317 mV on VDD and 2.231 mV on VSS. The sign-off's ir check gave 2.112 mV (0.176%) at the whole workload run's power on the same routed DEF (run record "Derivative gilmer_fhb_deep, first full pass").

.. image:: ../doc/images/ir_deep_VDD.png

.. image:: ../doc/images/ir_deep_VSS.png

The bench's own bases
---------------------

The same rules with the bench's own bases (a hand run without the pool probe, in another folder) give 34.316 mW in the span, 16.717 mW in the core grid, and 2.907 mV on VDD and 2.799 mV on VSS at 1.25 times it, 0.011 mV above the run with the rings at the top. The macros draw 0.272 mW there against 0.182 mW, for a reason not analysed, and the drop moves by less than 0.5%.

Checks seen to fail
===================

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - every bank written and read above word 511 in the span
     - ``DEEP_RING_ARGS="+ring_base=0 +ring_stride=1024"``, each ring in words 0 to 449 of its own bank
     - ``pool: FAIL, 8 of the 8 banks are not both written and read above word 511 in the span``, no dump kept
   * - the same
     - ``DEEP_RING_ARGS=""``, the bench's own bases
     - ``pool: FAIL, 4 of the 8 banks are not both written and read above word 511 in the span`` (banks 4 to 7 idle, banks 0 to 3 half above word 511)
   * - each rail within the limit at 1.25 times the peak
     - ``IR_LIMIT=0.235`` on the run above
     - ``limit VDD: 0.241% at 1.25 x peak, over 0.235% of 1.2 V, FAIL``, the target fails after writing the same maps

Both ring cases first ran in folders of their own (``IR_BUILD``). The first was then run again in ``build/deep/flow/ir_peak`` after the run above: the folder keeps the runs' plusargs in ``run_args.txt``, so the span was found again with the new bases and the run was refused, and ``make deep-ir-peak`` after it found the span again, passed and wrote the same maps. The base's other checks of the span, the dump, the activity and the feed points are the same rules and were seen to fail on the base (run record "Peak power and static IR drop", section Checks seen to fail). With these rules, ``make eco2-ir-peak THREADS=4`` in the same clone rebuilt ECO 2's committed maps byte for byte and gave 0.221% on VDD and 0.255% on VSS.

Rerun on a new database
=======================

The target reads whatever ``build/deep/flow`` holds. After the derivative's final database changes, ``make deep-final`` and then ``make deep-ir-peak`` rebuild the dump, power, solves and maps from the new ``final.v``, ``final.odb`` and ``eco.spef``; the span is found again only when the derivative's RTL, bench or plusargs change. The four map files must then be committed again, and the figures above restated.

Open
====

- The router's solver was not compared with the sign-off's on the derivative (``IR_COMPARE_POWER``). On release 1.0's layout it read 7.1% lower on VDD and 18.5% higher on VSS.
- Only the typical corner is solved, and current density was not judged.
- The span's bank counts come from the final netlist's run alone. The RTL run finds the span before its bounds are known and counts nothing.
