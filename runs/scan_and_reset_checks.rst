================================================
Scan shift and reset state on the placed netlist
================================================

Two of the project's own simulations run on the netlist written from detailed placement at commit 8b3221d, with the kit's cell models and no delays. Both ran in the simulator with 2 threads and seed 1, in 24 s together.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - result
   * - scan shift through every chain
     - ``scan-shift``
     - PASS, chains of 1,931, 1,932, 1,932 and 1,932 flops with 1, 1, 1 and 2 lockup latches, three captures without a domain reset
   * - no control output unknown after reset, on the RTL
     - ``reset-state``
     - PASS, every output known from core cycle 400 to 9,400 after ``rst_n`` rises
   * - the same on the placed netlist
     - ``reset-state-netlist``
     - PASS, same figures

Each check was also run once on a bad input, to see that it fails.

- Scan shift on a copy of the netlist in which the scan input of one flop (``u_core.status_q[1]``, chain 2) was tied low: 125 errors, the first at chain 2 cycle 1,970 ("scan_out 0, sent 1 at cycle 38"), and "scan shift: FAIL".
- Reset state on a copy of the RTL in which ``status_q`` keeps its value in reset and is loaded with its own value XOR the new one: "status is xx", unknown in 9,000 of 9,000 samples, and "reset state: FAIL, 1 faults". A copy that only dropped the reset value still passed, because ``status_q`` is loaded from known values in the first cycle after reset. The check therefore finds a control output that stays unknown, and not a missing reset as such.

The simulation has no delays, so it shows the chain order and the capture behaviour before the clock tree. It must be repeated on the routed netlist.
