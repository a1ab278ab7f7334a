=================
Integration notes
=================

gilmer-fhb is delivered as a whole chip with its pad ring, so integration means the package, the board and the software that configures it. This page gives what those need beyond the specification and the interface document.

Hand-off views
==============

``make handoff`` writes the hand-off views from the final database into ``build/flow/handoff/``, and ``make gds`` writes the layout. A fresh session then reads every view back, and the target fails if the pins of the LEF abstract or of either Liberty model differ from the 65 signal ports of the netlist, or if the power-aware netlist differs from the gate netlist by more than its supply ports.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how made
     - corner
   * - layout
     - ``build/flow/final.gds``
     - ``make gds``, the final DEF with the kit's cell, pad and SRAM layouts, the seal ring and metal fill
     - all
   * - LEF abstract
     - ``gilmer_fhb.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, the die outline with each port on its bond pad (TopMetal2) and every layer blocked
     - all
   * - timing model
     - ``gilmer_fhb_slow.lib``, ``gilmer_fhb_fast.lib``
     - ``write_timing_model`` in functional mode, one session for each corner with that corner's libraries alone, on the SPEF below
     - slow (1.08 V, 125 C), fast (1.32 V, -40 C)
   * - gate netlist
     - ``gilmer_fhb.v``
     - copy of ``build/flow/final.v``, without bond pads, corners, pad fillers, decap and fill cells
     - all
   * - power-aware netlist
     - ``gilmer_fhb_power.v``
     - ``write_verilog -include_pwr_gnd``, the same cells with their supply pins and the ports ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``
     - all
   * - parasitics
     - ``gilmer_fhb.spef``
     - ``extract_parasitics`` with the flow's extraction rules, then ``write_spef``
     - slow and fast, nominal RC
   * - constraints
     - ``gilmer_fhb_func.sdc``, ``gilmer_fhb_shift.sdc``, ``gilmer_fhb_mbist.sdc``
     - ``write_sdc -mode`` for each mode after the clock tree, with propagated clocks
     - all

The kit's extraction rules hold a single nominal model, so one SPEF serves both corners. It leaves out the nets without a wire. These are the pad nets, on which each bond pad abuts its pad cell, and the unused SRAM and spare outputs. A timer then takes each pad's input capacitance from the pad Liberty (0.22 to 0.24 pF).

The timing models are made from the functional SDC without its ``set_driving_cell`` lines, because the written SDC names the slow library there and because the model would otherwise carry the board's driver into every input arc. The board's own drive and load must be given where the model is used. The model leaves out path exceptions given with ``-to``, which here are the bounds between the clocks and the 8.138 ns bound on ``status``, so ``status`` appears with plain clock-to-output arcs from ``core_clk``. The scan outputs have no arcs, because ``scan_en`` is held low in functional mode and gates them. The model writer gives every supply the core voltage, so ``IOVDD`` is set afterwards from the pad library (3.0 V slow, 3.6 V fast).

Supplies and pads
=================

The core runs from ``VDD``/``VSS`` at 1.2 V and the pad ring from ``IOVDD``/``IOVSS`` at 3.3 V. Six core pairs feed the core ring: one on the south side, three on the north side and one on each of the east and west sides. Four IO pairs feed the ring's IO rails. All outputs are 16 mA pads and are timed into the board's 5 pF.

Board timing
============

.. list-table::
   :header-rows: 1

   * - interface
     - clock at the pin
     - budget
   * - ``eth_rx_data``, ``eth_rx_valid``, ``eth_rx_last``, ``eth_rx_error``
     - ``eth_rx_clk`` rising
     - valid 7.2 ns after the edge at the latest, held 0 ns after it
   * - ``ret_data``, ``ret_valid``, ``ret_last``
     - ``eth_rx_clk`` rising
     - 7.2 ns left for the board and the receiver after the chip's output
   * - ``cpri_tx_data``, ``cpri_tx_k``
     - ``cpri_clk`` rising
     - 6.5 ns left for the board and the serializer after the chip's output
   * - ``rst_n``, ``frame_sync``, ``bist_start``
     - none
     - asynchronous; each passes a two-stage synchronizer

``core_clk`` and ``cpri_clk`` must come from one reference. Their phase may be anything, but it must stay constant, because the CPRI FIFO is centred once and a drift of more than four words sets the slip alarm.

Bring-up
========

After ``rst_n`` rises, software configures the chip through RMA and then enables the flows:

1. Send one frame of any kind. The Ethernet edge discards the first frame after every reset of its domain, because it cannot tell where a frame cut by the reset ends.
2. Write the control words (``CW``), then set ``cw_valid``. Until then every control-word byte but the sync byte, HFN and BFN is zero.
3. Write the container map (``MAP``), one whole entry per request, then set ``map_valid``. Until then the IQ field is zero and no flow's stream moves.
4. For each flow, write ``FLOW_RING``, ``FLOW_LENGTH`` and ``FLOW_START`` while it is disabled, then write ``FLOW_KEY`` with the enable bit. Rings must not overlap and must fit in the 4,096-word pool.
5. Pulse ``frame_sync`` at a radio-frame boundary. ``status[0]`` rises with frame lock.

``status[1]`` shows any alarm that ALARM_ENABLE selects. The ALARM register tells which, and a write of 1 clears a bit.

Test
====

With ``test_mode`` and ``scan_en`` at 1, four scan chains run from ``scan_in[n]`` to ``scan_out[n]`` at up to 25 MHz, with all three clock pins driven from one tester clock. The reset synchronizers are bypassed then, so ``rst_n`` resets the chip directly. With ``test_mode`` at 1 and ``scan_en`` at 0, a rising edge of ``bist_start`` runs memory BIST at the full ``core_clk`` rate, and ``status[0]`` and ``status[1]`` show done and fail.

Known limits
============

- A frame that ends exactly two bytes short of its announced length is not detected as short, because the FIFO word carries no half-word flag.
- An RMA request that arrives while the previous answer is still being built is dropped and counted in RMA_DROPPED, so back-to-back requests need a gap of about one response time.
- A frame held open for more than about 256 packet times of its flow, by ``eth_rx_valid`` low, can see its sequence number come round again; the tracker's window check then judges it against the new base.
