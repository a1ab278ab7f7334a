========
Sign-off
========

gilmer-fhb is signed off as one flat level, from the routed DEF of the final stage and a GDS streamed from it. The sign-off command judges function, logic, timing, layout and the kit's decks, and only its verdict SIGNOFF PASS counts. A few targets of the floorplan that it does not measure are held by the project's own checks, which run in the same make target. Every target that is not met stands in ``signoff/pending`` with its figure.

GDS
===

``make gds`` builds ``build/flow/final.gds`` from ``build/flow/final.def`` in five steps. ``GDS_STAGE`` names another stage, for example ``GDS_STAGE=detail_place``.

.. list-table::
   :header-rows: 1

   * - step
     - script
     - result
   * - merge
     - ``flow/gds_merge.py`` in KLayout
     - the DEF's routing and pins with the layout of every master, top cell ``gilmer_fhb``
   * - seal ring
     - the kit's ``sealring.py``, run in place
     - the kit's seal ring, sized to the die's outline from the DEF
   * - metal fill
     - the kit's ``filler.py``, run in place
     - fill (datatype 22) on Metal1 to Metal5, TopMetal1 and TopMetal2, in the top cell inside the seal ring
   * - front-end fill
     - ``flow/gds_fill_front.py`` in KLayout
     - Activ and GatPoly fill (datatype 22) in the top cell, inside the seal ring and clear of every placed cell
   * - gap fill
     - ``flow/gds_fill_metal.py`` in KLayout
     - Metal5 fill squares in the gaps that the kit's fill leaves

The masters come from these layouts, all read where they are installed:

.. list-table::
   :header-rows: 1

   * - masters
     - layout
   * - standard cells
     - the kit's ``sg13g2_stdcell.gds``
   * - pad cells, corners and I/O fillers
     - the kit's ``sg13g2_io.gds``
   * - SRAMs
     - the kit's ``RM_IHPSG13_*.gds``, one file per macro
   * - bond pads
     - ``bondpad_70x70.gds`` of the flow platform for the kit, the layout that belongs to the ``bondpad_70x70`` LEF placed by the floorplan

The kit's own ``bondpad`` cell is an 80 um octagon on TopMetal2 alone and does not match that LEF, so the platform's square 70 um pad with its via stack is used. The merge stops if a master has no layout or the layout has more than one top cell.

The DEF is read with the kit's KLayout layer map. It streams each pin to the drawn metal (datatype 0) and to the pin layer (datatype 2), and its name to datatype 25. The drawn copy is what the DRC deck reads, so no pin has to be copied from the pin datatype as on sky130. The GDS check below holds every pin shape of the top cell to drawn metal of its layer.

The seal ring generator takes its width argument as the ring's height, so ``flow/finish.mk`` passes the die's sides crosswise. On the 4,100 x 1,700 um die the ring's outer edge is the die's edge, its metal lies between 25 and about 36.4 um from the edge (more at the chamfered corners), and the bond pads start 70 um from the edge.

The kit's fill script fills only inside the seal ring. Its Activ and GatPoly step works on the flat layout, and on this die it had not finished after 13 minutes, at 23 GB and still growing, so ``FILL_OPTIONS`` turns that step off (``-rd no_activ``) and the metals alone are filled by it. Without front-end fill the placed cells, pads and SRAMs gave 33.45% Activ and 10.80% GatPoly over the die of the first whole run (run record Sign-off), below the kit's global minima of 35% and 15%, and with it the kit's density deck read 36.49% and 16.73%. ``flow/gds_fill_front.py`` therefore fills the area inside the seal ring that no cell covers, kept 1.2 um from every cell outline and 2 um from the seal ring. A tile of 15.4 x 5.4 um holds two GatPoly squares of 4.5 um and an Activ bar of 3.7 x 4.5 um, 0.9 um apart, and smaller tiles fill what it leaves. The fill keeps the kit's filler widths and spacings, and GatPoly fill never touches Activ fill, so its end cap rule does not arise.

Over the SRAM rows the kit's Metal5 fill leaves gaps wider than its own pitch, and in the first whole run three 800 um windows there held 23.6 to 24.3% Metal5, under the kit's minimum of 25%. ``flow/gds_fill_metal.py`` fills the gaps of the layers in ``GAP_FILL_LAYERS`` (Metal5 by default) with squares of 2.1 um, 0.7 um apart and 0.6 um from other metal.

Configuration
=============

``signoff/gilmer_fhb.toml`` gives the synthesized netlist, the final DEF and the GDS. The sign-off command writes the final netlist and extracts the parasitics itself, so no netlist or SPEF is named.

The core supplies are held at the core ring beside each of the six VDD and six VSS pads, at the pad's centre along its row. The south and north ring wires are on TopMetal2 and the east and west ones on TopMetal1.

.. list-table::
   :header-rows: 1

   * - net
     - pads
     - ring wire
   * - VDD
     - south, north (3), east, west
     - outer, centre 24 um outside the core
   * - VSS
     - south, north (3), east, west
     - inner, centre 9 um outside the core
   * - IOVDD, IOVSS
     - south, north, east, west
     - none; block pins on the west bond pads

IOVDD and IOVSS supply no core cell, so the drop check leaves them out, and they keep their block pins.

Own checks
==========

``make checks`` runs these on ``CHECK_STAGE`` (default ``final``), and then the scan shift, scan capture and reset-state simulations of ``tools/sim.mk`` on that stage's netlist. The clock spread check runs only on the final layout, whose routed repair wrote the parasitics that it reads. Each prints its figure, and any failure fails the target, the others still running. A check that cannot read its input fails.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - rule
   * - cell region utilization
     - ``scripts/check_utilization.tcl``
     - routed standard cells (fill and decap aside) fill 52.5% to 53.5% of the cell region's free rows, and none lies above the region
   * - spare groups
     - ``scripts/check_spares.tcl``
     - every 200 um tile of the cell region that holds rows has two NAND2, two NOR2, two inverters, a MUX2 and a flip-flop with every input tied and no load, and the spares with their own tie cells take under 3% of the cell area
   * - decap
     - ``scripts/check_decap.tcl``
     - decap cells cover at least 70% of the row area that was empty after detailed placement
   * - clock tree
     - ``scripts/check_clocks.tcl``
     - at the slow corner in functional mode, every SRAM's clock pins arrive ahead of the mean of its port registers, by at most twice the planned lead (0.7 ns, the setting ``sram_clock_lead``); the insertion delay and spread of each clock are printed
   * - signal layers
     - ``scripts/check_signal_layers.tcl``
     - no wire or via of a signal or clock net lies above the top signal layer of the setting ``signal_layers`` (TopMetal1)
   * - GDS
     - ``scripts/check_gds.py``
     - one top cell, a seal ring spanning the die with every cell inside its opening, fill on every metal, and every pin of the top cell on drawn metal with its label
   * - clock spread
     - ``scripts/clock_spread.tcl``
     - at the slow corner in functional mode, on the routed repair's parasitics, the latest less the earliest register clock arrival is at most 0.3 ns on ``core_clk``, 0.110 ns on ``eth_rx_clk`` and 0.011 ns on ``cpri_clk`` (the setting ``clock_spread_limits``), SRAM clock pins and scan lockup latches aside

Tiles are counted from the core's lower left corner, and a spare belongs to the tile that holds its centre. A spare is recognised by its function, not its name. The port registers of an SRAM are the registers that its read data reaches through buffers, inverters and delay cells, and those that drive its inputs in the same way. Skew between registers is judged by the sign-off command's clock check, not here. The signal-layer check stands in for the sign-off command's top-layer item, which also counts the chip's ports on the bond pads' TopMetal2 (see the pending list). The clock check extracts the routed wires with the flow platform's rules and estimates unrouted ones from placement. The planned lead, the tile size, the spare area limit, the decap share, the utilization target and the cell region height are read from ``flow/settings.tcl``.

Each own check was seen to fail on a bad input of its own. ``make check-cases`` makes every bad input anew from a flow build that ``make final gds`` left, runs the check on it, and passes only if each check fails with its expected line. The cases and how their inputs are made are listed in Bad inputs, in the tests folder. The lines below were printed by ``make check-cases`` at commit 22c9a40 on the release 1.2 run's flow build (4 threads, run from the release clone while its ``signoff run --release`` went on), and the run took 643 s. It ended ``check-cases: 24 passed, 3 failed``. In the three misses the check failed, as it should, but with another first line than the case expected. The scan capture case of a gate tied closed expected its differing flops in the first pattern, and on this layout they came in the third. The short-frame RMA case and the overflow mutant case expected the bench's read-back and IQ comparison, and the SRAM pin checker, which joined the bench after those cases were written, now fails them earlier at the macro pins, where the target shows only the first three errors. The expected lines were corrected after the release commit, and the three cases, run again on a flow build that is byte for byte the release run's, failed with the lines below. The first twelve cases also failed as they should in the release runs of releases 1.0 and 1.1, whose lines the earlier version of this table gave. The floorplan check's keep-out item, which holds the macros to the 5 um and 3 um halos since commit fc18c6b, is not among the cases: it was seen to fail once by hand on the layout of run "recorded" with the side halo set to 8 um (``FAIL macro of u_bank_0 has standard-cell rows within its halo of 5.0 um above and below and 8.0 um beside``, and the same for every bank).

.. list-table::
   :header-rows: 1

   * - case
     - check
     - bad input
     - what it printed
   * - ``utilization``
     - ``check-utilization``
     - detailed placement without its rows from 600 um above the core's south edge
     - ``FAIL cell region utilization 71.80 % is outside 52.5 to 53.5 %``
   * - ``utilization_placed``
     - ``check-utilization``
     - the detailed placement, before the clock trees, hold repair and spares
     - ``FAIL cell region utilization 47.56 % is outside 52.5 to 53.5 %``
   * - ``utilization_above``
     - ``check-utilization``
     - the final database with one NAND2 moved a row above the cell region
     - ``FAIL 1 standard cells lie above the cell region``
   * - ``spares``
     - ``check-spares``
     - the final database with the MUX2 of one spare group driving an inverter of its group
     - ``FAIL 1 of 73 tiles without a spare group, first at (355, 355)``
   * - ``decap``
     - ``check-decap``
     - the detailed placement
     - ``FAIL decap covers 0.0 % of the empty row area, planned at least 70 %``
   * - ``clocks``
     - ``check-clocks``
     - the clock tree database with four delay cells in front of the clock pins of u_cw_ram
     - ``FAIL u_core.u_framer.u_cw_ram.u_macro leads its port registers by -1.668 to -1.668 ns, planned 0.700 within 0 to 1.400``
   * - ``clock_spread``
     - ``clock-spread``
     - the clock tree database with the loads of the cpri_clk pad's core-side net taken off
     - ``FAIL cpri_clk reaches no register``
   * - ``signal_layers``
     - ``check-signal_layers``
     - the final database with the net into the status[0] pad routed as one TopMetal2 segment
     - ``FAIL 3 shapes above TopMetal1, first: {net3744 TopMetal2} {net3744 TopMetal2} {net3744 TopMetal2}``
   * - ``gds_seal_ring``
     - ``check-gds``
     - the final GDS without its seal ring
     - ``FAIL 0 seal ring instances and no EdgeSeal``
   * - ``gds_pin``
     - ``check-gds``
     - the final GDS with the pin shape of status[0] moved 200 um outward, off its bond pad
     - ``FAIL 1 TopMetal2 pin shapes lie off the drawn TopMetal2 (datatype 0)``
   * - ``scan_shift``
     - ``scan-shift``
     - the final netlist with the scan input of the middle flop of chain 1 tied low
     - ``scan shift: chain 1 cycle 2029: scan_out 0, sent 1 at cycle 1``
   * - ``scan_capture_closed``
     - ``scan-capture``
     - the final netlist with the enable of the parser's stage B gate tied low
     - ``scan capture: pattern 2 (density 0.75): 8111 chain flops and 16 flops off the chains compared, 21 differ, 0 loaded wrong in the netlist and 0 in the RTL; gates 73 open and 204 closed, in 50 and 71 banks; 7 RTL bits without a flop`` (run again after the release run, see above)
   * - ``scan_capture_open``
     - ``scan-capture``
     - the final netlist with the enable of the parser's MAC address gate tied high
     - ``scan capture: pattern 0 (density 0.5): 8111 chain flops and 16 flops off the chains compared, 9 differ, 0 loaded wrong in the netlist and 0 in the RTL; gates 66 open and 211 closed, in 43 and 80 banks; 7 RTL bits without a flop``
   * - ``scan_capture_order``
     - ``scan-capture``
     - the chain list with flops 500 and 1,500 of chain 1 swapped
     - ``scan capture: pattern 0: u_core.u_rma.counter_q[6]$_DFF_PN0_ (chain 1 flop 499) is loaded 1 in the netlist, the pattern has 0``
   * - ``reset_state``
     - ``reset-state``
     - the RTL with the reset of the alarm register in fhb_rma removed
     - ``reset state: status is x0 at    3419.3 ns``
   * - ``reset_state_netlist``
     - ``reset-state-netlist``
     - the final netlist with the reset pin of alarm_q[0] in fhb_rma tied high
     - ``reset state: status is x0 at    3419.3 ns``
   * - ``equivalence_release``
     - ``equivalence-release``
     - the RTL with the clearing write taken out of the enable of the RMA counter gates
     - ``equivalence-release: FAIL 135 points differ in 135 registers or pins, the first u_core.u_rma.counter_q[100]``
   * - ``short_frame``
     - ``short-frame``
     - the RTL with tests/short_frame/keep_short.patch, whose parser keeps a frame that ends before its FLOW_LENGTH words
     - ``BENCH FAIL: 40 errors in test short``
   * - ``short_frame_rma``
     - ``short-frame``
     - the RTL with tests/short_frame/keep_short_rma.patch, whose RMA unit carries out a write whose frame ends before its data
     - ``ERROR at cycle 71076: control-word SRAM port A write of word 0 at 578412.419 ns without a request that writes it`` (run again after the release run, see above)
   * - ``short_overflow``
     - ``short-frame``
     - the RTL with tests/short_frame/early_overflow.patch, whose Ethernet edge overflows with one FIFO word still free
     - ``ERROR at cycle 59411: ALARM is 00000008 after a short frame that fills the ingress FIFO, expected 00000000``
   * - ``short_reset``
     - ``short-frame``
     - the RTL with tests/short_frame/reset_keeps_tail.patch, whose Ethernet edge leaves its reset without discarding up to the next last beat
     - ``ERROR at cycle 75190: RX_DROPPED is 3, expected 1``
   * - ``mutant_bank_write``
     - ``bench-run``
     - the RTL whose parser sets its bank write on an ingress abandon (survivor 7)
     - ``fhb_parser: bank write without an accepted payload word``
   * - ``mutant_sram_write``
     - ``bench-run``
     - the RTL whose 512x32 SRAM wrappers hold their write enable at 1 (survivor 21)
     - ``fhb_sram_2p512x32: write without a write request``
   * - ``mutant_overflow``
     - ``short-frame``
     - the RTL whose Ethernet edge never toggles its overflow flag (survivor 12)
     - ``ERROR at cycle 59855: bank 0 port A write of word 121 at 487095.921 ns: data 1b02f78c is no payload word of a frame sent since reset that has not been written`` (run again after the release run, see above)
   * - ``floorplan_pads``
     - ``floorplan-check``
     - the detailed placement with the pads of scan_in[0] and scan_in[1] swapped
     - ``FAIL north pads are out of the pinout's order``
   * - ``floorplan_lockup``
     - ``floorplan-check``
     - the chain list without the first lockup latch of chain 2
     - ``FAIL chain 2 changes clock from core_clk to cpri_clk at u_core.u_cpri_tx.data_q[14]$_DFF_PN0_ without a lockup latch``
   * - ``floorplan_utilization``
     - ``floorplan-check``
     - the detailed placement checked with a 700 um cell region, with every cell above that region and every second combinational cell below it deleted (cells_thinned.tcl)
     - ``FAIL cell region utilization 42.0 %, below 46 % with a region below the core's top``

The signal-layer check counts every step of a decoded wire, so the one segment (its start and two points) shows as three shapes. The clock case starts from the clock tree database, because extraction refuses a routed database in which a wire meets the pin of another net. The reset-state simulation fails on an output that stays unknown, so both reset cases remove the reset of a register that holds its value (the sticky alarm bit behind ``status[1]``), and a register that is only reset to a wrong value would pass it.

Running it
==========

``make signoff`` signs off both levels. For release 1.2 it builds ``build/flow/final.gds`` and whatever it depends on, runs the whole sign-off into ``build/signoff/full`` and then ``make checks``. For ECO 2 it builds the ECO's database and GDS on release 1.2's, runs the ECO level's sign-off into ``build/signoff/eco2`` and then ``make eco2-checks`` (ECO manual, Sign-off and checks). ``make -j2 signoff`` runs the two levels side by side. It fails if any of them fails. ``SIGNOFF_FLAGS=--record`` writes the run's figures to ``runs/signoff.csv``, which the record check of later runs compares with. The whole run takes about an hour, most of it in DRC, and only one whole run fits the machine at a time. Between layouts, ``signoff run signoff/gilmer_fhb.toml --only slack,electrical`` with an ``--out`` of its own takes minutes.

Open items
==========

``signoff/pending`` holds a row for each target not met. Rows keyed ``gilmer_fhb:CHECK`` or ``gilmer_fhb:CHECK:ITEM``, and ``gilmer_fhb_eco2:...`` for the ECO level, are the sign-off command's own misses, and rows with a plain key are the project's checks. Each row gives the figure and its cause, and a row is removed once nothing under it fails. Runs and their figures are recorded in ``runs/``.
