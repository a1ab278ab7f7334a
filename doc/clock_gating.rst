Clock gating
============

Release 1.0 draws 51.59 mW on the bench's workload at the typical corner (sign-off power check, release run
of 77512d6). In the router's count of the peak span, 31.7 mW of the core grid's 34.4 mW is the clock network
(13.8 mW) and the flip-flops (17.9 mW, nearly all of it internal power at their clock pins), against 2.3 mW
of combinational logic. The kit has no flip-flop with an enable, so every register with a load condition holds
through a multiplexer and takes every clock edge. Only the 1,920 FIFO word flip-flops were clocked through
gates. Release 1.1 clocks every register bank that loads seldom through a clock gate of its own, and removes
the bank's hold multiplexers. Function, interfaces, pinout, die and macros are those of release 1.0. The
target is at least a quarter less power on the same workload, at most 38.7 mW.

Banks
-----

A bank is a group of registers of one unit and one clock that load on one condition. Each bank has one
``fhb_clock_gate`` (``sg13g2_slgcp_1``) named ``u_gate_<bank>``, whose output clocks only that bank. Inside the
bank the registers load on every edge of the gated clock, so the hold multiplexers go. Where the registers of
a bank take different values under different conditions, the gate's enable is the OR of those conditions and a
multiplexer selects among the new values. A register of the bank whose own conditions are all inactive on a
gated edge must keep its value, so its multiplexer keeps the hold input for that case (an alarm bit when
another alarm sets, say), or the bank is split by condition. Every register keeps its release 1.0 name, so
that equivalence can pair the two releases register by register.

Arrays indexed by flow, counter or slot get one gate per element (per flow, say), since each element loads
on its own condition and far less often than the array as a whole.

The following stay on the free-running clock:

* registers that load on more than about half of their clock's cycles, such as pipeline stages, valid flags
  and the state registers of busy state machines
* banks of fewer than four flip-flops, where the gate would cost about as much clock power as it saves
* synchronizers and reset synchronizers, the reset controller and the FIFO pointers
* the registers that a listed crossing starts from (the FIFO Gray pointers, the overflow toggle, the CPRI
  running level, the return idle level and the domain hold registers)
* the port registers at the Ethernet input and at the CPRI and return outputs, whose clock arrivals are held
  near their domain's mean

The run record "Power analysis" lists every bank by unit and name with its width, its load condition and
the share of its clock's cycles on which it loads in the workload run, and the projected saving of each gate.

The RTL frozen for release 1.1 (commit 4c36e2e) has 277 gates in 117 banks, which clock 6,983 of the 8,127
flip-flops. ``runs/power_banks.csv`` (written by ``make bank-table``) lists every bank with its clock, gates,
flip-flops, enable and the share of its clock's cycles on which its gates were open in the workload run. Banks
that hold 6,595 flip-flops open on fewer than a tenth of their cycles. The busiest are the Ethernet edge's
write word (19.6% of ``eth_rx_clk`` cycles), the reorder store's stage and walk registers (14.7% and 11.5%),
the rebuilder's coarse stage (11.6%) and the return edge's counters (34.8%).

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - gated
     - free-running
     - gates
   * - ``u_reorder`` with its ten SRAM wrappers
     - 2,076
     - 1,596
     - 480
     - 70
   * - ``u_rma``
     - 1,584
     - 1,560
     - 24
     - 75
   * - ``u_ret_fifo``
     - 1,150
     - 1,088
     - 62
     - 32
   * - ``u_rebuilder``
     - 868
     - 633
     - 235
     - 19
   * - ``u_ingress_fifo``
     - 586
     - 544
     - 42
     - 16
   * - ``u_seq_window``
     - 436
     - 427
     - 9
     - 19
   * - ``u_parser``
     - 433
     - 404
     - 29
     - 13
   * - ``u_framer`` with its two SRAM wrappers
     - 383
     - 336
     - 47
     - 12
   * - ``u_cpri_fifo``
     - 350
     - 288
     - 62
     - 16
   * - ``u_eth_rx``
     - 78
     - 50
     - 28
     - 2
   * - ``u_ret_tx``
     - 55
     - 42
     - 13
     - 2
   * - ``u_mbist``
     - 54
     - 15
     - 39
     - 1
   * - ``u_resets``, ``u_cpri_tx``, synchronizers and status
     - 74
     - 0
     - 74
     - 0

The free-running registers are the FIFO pointers and their synchronizers, the reset controller, the port
registers, valid flags and pipeline stages that load on every cycle (the reorder store's load addresses and
fetch, check and response pipelines, the rebuilder's map loop, request and delay stages), and single
flip-flops. Memory BIST gates only its sequencer, since its bus and compare registers load on every cycle in
release 1.0 and a gate would change their contents outside BIST. Some banks that loaded on every cycle in
release 1.0 now load only on the cycles whose value is read: the SRAM wrappers' address, write data, BIST and
read data registers, whose macro ignores them otherwise, the rebuilder's coarse stage and idle pointer, and the
framer's control word. Their contents differ from release 1.0 between those cycles, while the pins do not.

Sixty gates, on the RMA unit's banks and the framer's and rebuilder's banks whose reset values are read
before their first load, also open while their reset is asserted. A simulation that starts with the reset
already low sees no falling edge, so a bank behind a closed gate would keep its start value through the reset
in two-state simulation, and the bench's ``resets``, ``registers`` and ``descriptors`` runs failed that way on
the RMA unit before the term was added. The silicon resets these registers through their reset pins either
way. The other gated banks are loaded before they are read, or, as in the sequence window, their gate opens
while their contents differ from the cleared value.

Enables
-------

An enable is formed in the bank's own clock domain from registered state and the unit's inputs of that
cycle, like the multiplexer select that it replaces. The gate's latch is transparent while its clock is low,
so the enable must settle before the rising edge at the gate's clock pin. Static timing checks this as
clock gating setup and hold at every corner. Because the gate's clock pin is tapped earlier than its bank's
(see Clock trees), an enable path has the period less the gate's lead, about 0.6 ns at the slow corner for a
gate that drives a buffered subtree. Removing the hold multiplexer gives back 0.2 to 0.3 ns on the data side,
but the enable of a wide bank is a decode with a high fanout. The enables are judged by their slack at
placement, and one whose release 1.0 path had less than 0.5 ns of slack is registered one cycle earlier where
the function allows it.

Test
----

Every gate's test enable is ``scan_en``. In scan shift every gate is open, so gated registers shift like any
other. In scan capture (``scan_en`` low) a gate follows its functional enable, which comes from scanned
registers, so a closed gate holds its bank through the capture edge as the hold multiplexer did. Memory
BIST runs with ``test_mode`` high and ``scan_en`` low, so gates follow their functional enables. The SRAM
wrappers' BIST address and pattern registers load on ``bist_en``. A wrapper's read-data register loads on a
macro read in the cycle before, from either port and from BIST, because the last March reads land after
``bist_en`` has fallen. The own scan capture simulation compares every flip-flop
with the RTL after captures through open and closed gates (Test, section Scan capture).

Reset
-----

Gated registers keep their asynchronous reset, which needs no clock edge, so a bank resets with its gate
closed. The gate's latch has no reset. After the release, a bank's first gated edge comes with its first
enable. A synchronous clear is part of the enable.

Crossings
---------

No gated register is sampled by another clock domain except through the existing FIFOs (whose words were
already gated) and handshakes. The registers named in the sign-off configuration's crossings stay
ungated.

Clock trees
-----------

Each gate is placed beside its bank. Its bank forms a subtree below it, and the gate is a sink of its
domain's tree whose clock pin is tapped earlier by the gate's own delay and the subtree's insertion delay,
so that gated and ungated registers of a domain arrive together. The own clock report gives per domain, at
the slow corner, the earliest and latest register clock-pin arrival, gated and ungated apart, with the SRAM
clock pins and their planned lead aside. The target spread is at most 0.3 ns for ``core_clk``, and no wider
than release 1.0's for ``eth_rx_clk`` and ``cpri_clk``.

Verification
------------

Every bench run must pass on the RTL and on the synthesized and routed netlists. The bench does not reach
every load condition (counter saturation, a clear in the cycle of an increment), so the synthesized netlist of
this revision is also proved equal to release 1.0's synthesized netlist register by register, with each clock
gate read as the enable of its flip-flops and ``scan_en`` held low (``make equivalence-release``). Together
with the proofs of each netlist against its own RTL this shows that the two RTLs load every register on the
same cycles with the same values, except for the registers listed below. Equivalence proves every register of
this revision's netlists against its RTL with no retimed list.

Both netlists are edited alike before the proof. The scan enable's pad becomes a wire, and the outputs of the
eight domain reset synchronizers are tied released, because a gate that also opens in reset differs from a
hold multiplexer only on edges that the asynchronous reset overrides. Registers that moved into generate
blocks are renamed to their release 1.0 bits by the rules in ``tests/proof/renames.txt``.

Some banks load only on the cycles whose value is read, where release 1.0 loaded them on every cycle. Their
next state cannot be proved register by register, so each of them is cut in both netlists and read as the same
free input. The cuts are listed with their reasons in ``tests/proof/cuts.txt``.

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - load condition
   * - SRAM wrappers' address, write data and BIST port
     - 708
     - an access, a write or BIST
   * - SRAM wrappers' read data
     - 400
     - the cycle after a read
   * - rebuilder coarse word, shift, mask and cover
     - 110
     - a valid chunk
   * - rebuilder room, pointer and first
     - 17
     - the loop and one cycle after it
   * - framer ``cw_word_q``
     - 18
     - the cycle before the control word slot

The proof leaves the next state of these 1,253 registers unproved, and the bench covers it. The registers
that exist only in this revision and only open the gates of cut banks (``read_q``, ``read_done_q`` and
``reload_q``) are dropped. A register that feeds only cut registers is still compared, through an output of
its own. A new cut needs a reason from the RTL and a failing proof without it. A difference that is not a
narrowed load is a missed load condition and must be fixed in the RTL. The run record "Proof against release
1.0" gives the figures and the bad input.
