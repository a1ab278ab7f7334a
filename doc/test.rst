====
Test
====

gilmer-fhb is tested through four scan chains, which hold every flip-flop of the chip but those of the reset synchronizers and the spare cells, and through a memory BIST, which runs a March C− test on the twelve SRAMs at the core clock rate. Both are reached through pins of their own (``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``bist_start``) and read on ``scan_out[3:0]`` and ``status[1:0]``.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - ``status[1:0]``
     - ``scan_out``
   * - functional
     - 0
     - 0
     - at their functional rates
     - alarm, frame lock
     - 0
   * - scan shift
     - 1
     - 1
     - all three from one 25 MHz tester clock
     - the status register, which is on a chain
     - last flop of each chain
   * - scan capture
     - 1
     - 0, for one rising edge
     - all three from the tester clock
     - the status register, which takes BIST fail and done
     - 0
   * - memory BIST
     - 1
     - 0
     - ``core_clk`` at 122.88 MHz
     - BIST fail, done
     - 0

``scan_en`` must stay 0 while ``test_mode`` is 0. Every scan flop selects its scan input whenever ``scan_en`` is 1, whatever ``test_mode`` is, but the reset synchronizers are bypassed only when both are 1. ``bist_start`` must stay 0 in scan shift and capture, because capture has the pin values of the BIST mode.

Scan
====

Chains
------

The chains are stitched after the first global placement. The scan flops are split into four strips of equal count from west to east, one chain each. Within a strip the flops are ordered by clock domain (``core_clk``, then ``cpri_clk``, then ``eth_rx_clk``; a flop behind a FIFO word's clock gate takes the clock of the gate's input) and then in bands of 30.24 um from south to north, back and forth, so that a chain changes its clock at most twice. Each chain runs from the ``scan_in[n]`` pad to the ``scan_out[n]`` pad, where a two-input AND with ``scan_en`` holds ``scan_out[n]`` at 0 outside shift. ``scan_en`` reaches the flops through a tree of ``sg13g2_buf_2`` with eight loads each. It also drives the test enable of the 64 clock gates of the FIFO words, so that every word's flip-flops take each shift edge; in capture those gates pass the edge only to a word that its write enable selects.

The tables below follow each chain through the routed netlist, from the ``scan_in`` pad through hold buffers and lockup latches to the ``scan_out`` gate, and are checked against the chain list that the stitching wrote. The netlist is the one of the release run at 77512d6 (run record of the whole sign-off, section Release run). Flops are counted from ``scan_in``, so the first bit shifted in ends in the last flop of the chain.

.. include:: ../tests/scan_chains.rst

A pattern therefore takes 2,025 shift cycles to load and unload (the two longer chains), 81.0 us at 25 MHz.

The reset synchronizers stay off the chains, so that a shifted pattern can never assert a domain reset in capture. The spare flops have their clock and data tied low.

Every flip-flop of the kit resets to 0, so a register that resets to 1 is held inverted: its flop resets to 0 and the logic around it takes the complement. Such a flop carries the complement of the RTL register on its chain. Its elaboration kind in the chain list ends in ``PN1`` (``u_core.u_ingress_fifo.rd_empty_q$_DFF_PN1_``, say), and 264 flops of release 1.1 are of this kind. A pattern written from RTL values must invert these bits.

Lockup latches
--------------

Where a chain passes from one clock to the next, a lockup latch (``sg13g2_dllrq_1``) sits between the last flop of the first domain and the first flop of the next. Its ``GATE_N`` is the clock net of the flop before it, so it is open while that clock is low and holds the bit through the next rising edge. The three clock trees have different insertion delays (at the slow corner ``core_clk`` 2.34 to 2.52 ns, ``eth_rx_clk`` 1.41 to 1.47 ns, ``cpri_clk`` 1.01 to 1.06 ns in the sign-off at 507f6b9), and the latch gives half a period of hold margin against them. Where the next domain's clock arrives after the clock of the flop before (``cpri_clk`` to ``eth_rx_clk`` here), its first flop still takes the old bit. The latch's reset is tied high.

Shift timing
------------

The shift constraints clock ``core_clk``, ``eth_rx_clk`` and ``cpri_clk`` with one 40 ns waveform (25 MHz, high for the first 20 ns), since the tester drives all three pins from one source. ``scan_in`` and ``scan_out`` are timed at the ``core_clk`` pin with 10 ns of tester time on each side. The tester's waveform, as the constraints assume it, is given from a rising edge of the clock pins.

.. list-table::
   :header-rows: 1

   * - pin
     - tester action
     - constraint
   * - ``core_clk``, ``eth_rx_clk``, ``cpri_clk``
     - rise at 0 ns, fall at 20 ns, period 40 ns
     - one clock source, same phase
   * - ``scan_in[3:0]``
     - driven to the next bit between 0 and 10 ns (the testbench drives at 10 ns)
     - input delay 10 ns maximum, 0 ns minimum
   * - ``scan_out[3:0]``
     - strobed between 30 and 40 ns (the testbench strobes at 30 ns)
     - output delay 10 ns maximum, 0 ns minimum
   * - ``test_mode``, ``scan_en``
     - held at 1
     - held constant
   * - ``rst_n``, ``bist_start``, ``frame_sync``
     - held at 1, 0 and 0
     - not timed

With parasitics from the routed wires the shift mode had +1.864 ns of setup slack at the slow corner and +0.105 ns of hold slack at the fast corner in the release run (run record of the whole sign-off, section Release run).

Capture
-------

A capture is one rising edge of the tester clock with ``scan_en`` at 0 and ``test_mode`` at 1. The testbench lowers ``scan_en`` 10 ns after a rising edge, gives the capture edge, and raises it again 10 ns after that edge. ``scan_en`` is not timed by the constraints, and this timing leaves its buffer tree 30 ns to settle before the capture edge and before the next shift edge. ``scan_out`` reads 0 while ``scan_en`` is 0, so the captured bit of each chain's last flop appears on ``scan_out`` when ``scan_en`` rises, before the first shift edge.

Reset
-----

In shift the reset synchronizers are bypassed and ``rst_n`` resets every domain at once. ``rst_n`` must therefore stay high through shift and capture. To return from scan to functional mode with a reset, both ``scan_en`` and ``test_mode`` are lowered while ``rst_n`` is still low, because every clock edge in shift moves the chains into the flip-flops.

Memory BIST
===========

The BIST sequencer (``u_core.u_mbist``) runs on ``core_clk`` and drives one BIST bus to the BIST ports of all twelve SRAMs at once. It runs March C− over addresses 0 to 511 in six elements (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0), with the 256-word SRAMs idle in the upper half of the addresses. Each read is compared with the expected pattern three cycles after it is issued, and any miscompare sets a sticky fail flag.

.. list-table::
   :header-rows: 1

   * - pin
     - value in BIST
   * - ``test_mode``
     - 1 through the whole run; a fall ends the run without done
   * - ``scan_en``
     - 0
   * - ``rst_n``
     - 1, after a reset with ``test_mode`` already at 1
   * - ``core_clk``
     - 122.88 MHz
   * - ``bist_start``
     - a rising edge starts a run, through a two-stage synchronizer on ``core_clk``
   * - ``status[0]``
     - done
   * - ``status[1]``
     - fail

The tester runs it as follows.

1. Set ``test_mode`` to 1 and ``scan_en`` and ``bist_start`` to 0, run ``core_clk``, pulse ``rst_n`` low and release it. The core domain leaves reset two ``core_clk`` edges after ``rst_n`` rises. ``status`` then reads 00. The testbench holds ``rst_n`` low for 24 cycles and waits 260 cycles after the release.
2. Raise ``bist_start`` and hold it for at least three ``core_clk`` cycles (the testbench holds it for eight). Only the rising edge counts, and ``bist_start`` may then stay high.
3. Wait for ``status[0]``. It rises at the 5,124th rising edge of ``core_clk`` after ``bist_start`` rises: 5,120 cycles of March C− (512 writes, four elements of 512 reads and 512 writes, and 512 reads), two of the synchronizer, one of the start and one of the status register. That is 41.7 us at 122.88 MHz.
4. Read ``status`` at least eight cycles after ``status[0]`` rises. The compare of the last reads sets the fail flag up to five cycles after done, so an earlier read can miss a failure in the last addresses.

.. list-table::
   :header-rows: 1

   * - ``status[1:0]``
     - meaning
   * - 00
     - running, or not started
   * - 10
     - running, a miscompare seen
   * - 01
     - done, pass
   * - 11
     - done, fail

A new rising edge of ``bist_start`` clears both flags and starts again. The SRAM contents are undefined after a run, so the chip is reset and brought up again (control words and container map written before ``cw_valid`` and ``map_valid``) before functional use.

The bench run ``mbist`` reported "memory BIST done after 5124 core cycles" with status 01 on the RTL, and the sign-off's gate-level check reported the same on the synthesized and the routed netlist, from three random start states and from all ones, in the release run. The BIST constraints clock ``core_clk`` at 122.88 MHz, and the BIST mode had the functional mode's worst setup slack, +0.836 ns at the slow corner, in the release run. That text was written for release 1.0. From release 1.2 the ``mbist`` run also repeats BIST six times, each with one fault that the testbench's SRAM model puts on one word of one macro, and checks the signature 11 (Verification manual).

Memory BIST from release 1.3 (ECO 2)
====================================

Release 1.3 keeps the pins, the March C− algorithm and steps 1 and 2 above. Steps 3 and 4 become one step.

3. Wait for ``status[0]``, and read ``status[1]`` on the same cycle. ``status[0]`` rises at the 5,129th rising edge of ``core_clk`` after ``bist_start`` rises, five edges later than in release 1.2, because done now waits until the last read has passed the compare stage (specification, Release 1.3). That is 41.74 us at 122.88 MHz. ``status[1]`` is final on that edge and holds with ``status[0]`` until the next start, so a tester may sample both pins when done rises, and reading later also gives the result.

A tester program written for release 1.2, which reads eight or more cycles after done, also works on release 1.3. One written for release 1.3, which samples on the done edge, passes a release 1.2 part with a fault that only the last March element sees, so a release 1.2 part needs the release 1.2 procedure.

Memory BIST of gilmer_fhb_deep
==============================

The derivative ``gilmer_fhb_deep`` keeps the pins, March C− and the procedure of release 1.3 above, over addresses 0 to 1,023. The descriptor SRAMs sit idle above address 511 and the control-word and container-map SRAMs above 255. In step 3, ``status[0]`` rises at the 10,249th rising edge of ``core_clk`` after ``bist_start`` rises: 10,240 cycles of March C−, two of the synchronizer, one of the start, one of the status register and five of the compare pipeline. That is 83.41 us at 122.88 MHz. ``status[1]`` is final on that edge, as in release 1.3.

The derivative's bench run ``mbist`` checks that length, counts ten accesses per word of every macro over its own depth (10,240 for a bank, 5,120 for a descriptor SRAM, 2,560 for the others), and repeats BIST with one fault at a time. Three of the faults are seen only by the last March element, since they start at the fifth read: bank 0 word 0 stuck at 1, and bank 2 word 1,022 and bank 7 word 1,023 flipped. Each fault pass requires ``status[1]`` at 1 on the cycle where ``status[0]`` rises.

Scan chains of gilmer_fhb_deep
==============================

The derivative is stitched by the same flow, so its chains follow the rules of Chains and Lockup latches above. The tables below were traced in its routed netlist by ``make deep-scan-table`` at commit 7096ec0, on the layout whose routed DEF has SHA-256 ``6a85ec2c...`` (run record "Derivative gilmer_fhb_deep, first full pass"). That layout is not final, and the tables are written again from the final database of the derivative's release.

.. include:: ../tests/scan_chains_deep.rst

The chains hold 2,119 or 2,120 flops, so a pattern takes 2,120 shift cycles to load and unload, 84.8 us at 25 MHz. Chain 3 passes from ``core_clk`` to ``cpri_clk`` and then to ``eth_rx_clk``, so the derivative has seven lockup latches where release 1.3 has six.

Checks
======

``make scan-shift`` shifts random, all-ones and all-zeros patterns through the four chains of a netlist with the kit's cell models, from an unknown start, with three captures, and fails on any wrong bit at ``scan_out``, on a nonzero ``scan_out`` in capture and on any domain reset. ``make scan-capture`` checks what a capture loads, described below. ``make floorplan-check`` holds the chain list to four balanced chains with a lockup latch at every clock change and no synchronizer flop on a chain. ``make reset-state`` and ``make reset-state-netlist`` fail if an output stays unknown after reset. Each of these was seen to fail on a bad input of its own (``make check-cases``, listed in the sign-off document under Own checks).

Scan capture
------------

``make scan-capture`` runs two simulations of one bench (``scripts/scan_capture_tb.sv``) and compares them. In the first, the netlist (``SCAN_NETLIST``, by default the one of ``SIM_STAGE``) loads a pattern through the chains of the chain list (``SCAN_CHAINS``), takes one capture edge and shifts the result out while the next pattern goes in. In the second, the RTL of ``design.json`` is given the same pattern by assignment to its registers, just after a clock edge, and takes the same capture edge. Both see the same pin values in capture, with random Ethernet inputs and ``frame_sync``, and the same read data on every SRAM output, forced at the macro pins, so that neither depends on the SRAM contents. ``scripts/scan_capture.py`` writes the patterns from a fixed seed (``CAPTURE_SEED``, 1) and compares the results. The default is four patterns (``CAPTURE_PATTERNS``), with a share of ones of 0.5, 0.25, 0.75 and 0.5, so that enables of several terms both open and close.

A chain flop's name gives its RTL register and bit (``u_core.u_rebuilder.g_lane[1].frame_q[40]$_DFF_P_`` is bit 40 of ``frame_q`` in ``g_lane[1]``), and the bits of an array count across the whole array, the first element at the top. Flops of kind ``PN1`` are inverted as described under Chains. The check fails on any of the following:

* a chain flop whose value in place after the load differs from the pattern, in either simulation
* a chain flop whose unloaded bit differs from the RTL's next state, or is unknown
* a clock gate whose latch holds another value in the netlist than in the RTL before the capture edge
* a reset synchronizer stage that differs before or after the capture edge, or a domain reset asserted in capture
* an output pin that differs before the capture edge
* fewer than 100 gates open, or 100 closed, over all captures

The 16 reset synchronizer stages are off the chains and are read in place in both simulations. The RTL gives them 1, as a shift with ``rst_n`` high leaves them. Left out of the comparison are the lockup latches and the spare flops, which hold no RTL register, and the RTL register bits that no flop holds because nothing reads them (``reg_wdata_q[30:24]`` of ``u_rma``). These bits are given random values and listed by name. The RTL's assertions are turned off, because a pattern need not be a state that the chip can reach.

The check fails on three bad inputs of ``make check-cases``: the enable of the parser's stage B gate tied low, the enable of its MAC address gate tied high, and a chain list with flops 500 and 1,500 of chain 1 swapped.

