=========================================
Scan capture through gated register banks
=========================================

``make scan-capture`` (Test, section Scan capture) ran at commit 5a3f739 on the routed netlist of release 1.1 (``final.v``, sha256 c41865cc3643...) and the chain list of the same flow build (``scan_chains.txt``, sha256 0a15125a17dd...), given as ``SCAN_NETLIST`` and ``SCAN_CHAINS``. Both simulations ran in the simulator with 4 threads and seed 1, the patterns with ``CAPTURE_SEED`` 1, and the whole target took 114 s on a machine at a load of about 9, nearly all of it the netlist's shift.

.. code-block:: text

   scan capture: pattern 0 (density 0.5): 8111 chain flops and 16 flops off the chains compared, 0 differ, 0 loaded wrong in the netlist and 0 in the RTL; gates 48 open and 229 closed, in 30 and 94 banks; 7 RTL bits without a flop
   scan capture: pattern 1 (density 0.25): ... 0 differ, ...; gates 43 open and 234 closed, in 23 and 98 banks; ...
   scan capture: pattern 2 (density 0.75): ... 0 differ, ...; gates 79 open and 198 closed, in 52 and 71 banks; ...
   scan capture: pattern 3 (density 0.5): ... 0 differ, ...; gates 62 open and 215 closed, in 40 and 86 banks; ...
   scan capture: PASS, 4 captures of seed 1, each comparing 8,127 flops (8,111 unloaded, 16 reset synchronizer stages read in place) with the RTL; gates 232 open and 876 closed in all, 92 of 277 gates both open and closed; left out: 5 lockup latches, 73 spare flops and 7 RTL bits without a flop

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - flops compared in each capture
     - 8,127 (8,111 unloaded, 16 reset synchronizer stages read in place)
   * - flops differing from the RTL
     - 0 in each of the four captures
   * - gates open, closed, summed over the captures
     - 232, 876
   * - gates open in some capture and closed in another
     - 92 of 277, with 170 closed and 15 open in all four
   * - banks open in some capture and closed in another
     - 57 of 117, with 52 closed and 8 open in all four
   * - left out
     - 5 lockup latches, 73 spare flops, ``reg_wdata_q[30:24]`` of ``u_rma`` (no flop, because nothing reads them)

The first run compared the chain bits with the RTL registers bit for bit and found 152 flops differing in one capture, and two gates. The flops of kind ``PN1`` (264 in release 1.1, such as ``u_core.u_ingress_fifo.rd_empty_q``) hold the complement of their RTL register, because every flip-flop of the kit resets to 0. The reference now inverts these bits (Test, section Chains), and no flop differs. The netlist was right, and the mapping of chain bits to RTL registers was the fault.

Bad inputs
==========

Each was made by its case of ``make check-cases`` from the same flow build, with ``CASES_BUILD`` in the build folder, and failed.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - what it printed
   * - ``scan_capture_closed``
     - ``GATE`` of ``u_core.u_parser.u_gate_stage_b.u_gate`` tied to 0
     - ``gate u_core.u_parser.u_gate_stage_b.u_gate is 0 in the netlist and 1 in the RTL`` in captures 0 and 2, then 31 and 14 flops differing there (``u_core.u_parser.r_data_q[30]$_DFF_P_ (chain 2 flop 843, loaded 0) unloads 0, RTL 1`` first), and ``scan capture: FAIL, 47 errors in 4 captures`` (86 s)
   * - ``scan_capture_open``
     - ``GATE`` of ``u_core.u_parser.u_gate_mac.u_gate`` tied to 1
     - ``gate u_core.u_parser.u_gate_mac.u_gate is 1 in the netlist and 0 in the RTL`` in every capture, 19, 13, 11 and 15 flops differing (``u_core.u_parser.src_mac_q[30]$_DFFE_PP_ (chain 2 flop 1112, loaded 1) unloads 0, RTL 1`` first), and ``scan capture: FAIL, 62 errors in 4 captures`` (62 s)
   * - ``scan_capture_order``
     - chain list with flops 500 and 1,500 of chain 1 swapped
     - ``u_core.u_rma.length_q[2]$_DFF_PN0_ (chain 1 flop 499) is loaded 1 in the netlist, the pattern has 0``, two flops loaded wrong in captures 0 to 2, and ``scan capture: FAIL, 6 errors in 4 captures`` (72 s)

The swap left the unloaded bits equal to the RTL's. Both flops sit in banks whose gates were closed in these captures, so each held the bit that it was given, and the unload read it back under the same wrong position. Only the check of the load in place found it.

Not checked
===========

Four patterns leave 185 gates in one state. Among them 170 were closed in every capture, most of them with enables of several terms such as the parser's header banks and the RMA request banks, so their banks are checked holding in capture but not loading. The SRAM contents and the macros' own response to the capture edge are not compared, since both simulations see forced read data. The simulation has no delays, so it shows the logic of capture and not its timing.
