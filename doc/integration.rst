=================
Integration notes
=================

gilmer-fhb is delivered as a whole chip with its pad ring, so integration means the package, the board and the software that configures it. This page gives what those need beyond the specification and the interface document.

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - state
   * - GDS with pads, fill and seal ring
     - ``make signoff``
     - not built yet; the flow ends at detailed placement
   * - LEF abstract and Liberty at the three corners
     - ``make signoff``
     - not built yet
   * - gate netlist
     - ``make detail_place`` (``build/flow/detail_place.v`` by ``flow/netlist.tcl``)
     - placed netlist with scan, proved equal to the RTL
   * - SPEF
     - sign-off extraction
     - not built yet
   * - SDC per mode
     - ``constraints/``
     - ``func.sdc``, ``shift.sdc``, ``mbist.sdc``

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
