include = "signoff/gilmer_fhb.limits.toml"
# the patched copy under build/eco2/source, which make eco-source writes; eco/design_frozen_rtl.json runs the
# patched testbench on release 1.2's RTL
design = "$design_file"
# the gated netlists simulate slowly in the bench's two-state simulator: the final netlist's sync run, a full
# hyperframe wrap behind 277 clock gates and their trees, took over the 20 minutes of the default
patience = 3

[vars]
design_file = "eco/design.json"

# the patched RTL's own synthesis, and the ECO's layout
[files]
synth = "build/eco2/flow/synth.v"
def = "build/eco2/flow/eco2.def"
gds = "build/eco2/flow/eco2.gds"

# the DEF is read with the LEF files that the flow reads, pads included
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[timing]
max_fanout = 8
max_delay_ns = 8.138

# scan shift keeps the functional budgets, and the scan pins get a quarter of the tester's 40 ns cycle
[[timing.port]]
name = ["eth_rx_data*", "eth_rx_valid", "eth_rx_last", "eth_rx_error"]
modes = ["shift"]
input_ns = [0.0, 7.2]

[[timing.port]]
name = ["cpri_tx_data*", "cpri_tx_k*"]
modes = ["shift"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["ret_*"]
modes = ["shift"]
output_ns = [0.0, 7.2]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_pad_cpri_tx_*/pad", "u_pad_ret_*/pad", "u_pad_status_*/pad", "u_pad_scan_out_*/pad"]
reason = "the board's 5 pF exceeds the output pads' Liberty limit, though their delay tables reach 15 pF"

# the macros simulate as the kit's core models inside the bench's own wrappers, which post every strobe of
# the pins to the bench's SRAM checker and can force a read fault for the BIST fault passes
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/eco2/source/tb/fhb_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/eco2/source/tb/fhb_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "build/eco2/source/tb/fhb_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "build/eco2/source/tb/fhb_sram_models.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched after placement, and scan_out is tied low until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch, transparent while its clock is low, holds the last bit of one clock's run for half a cycle where a scan chain passes to another clock"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "each domain releases rst_n through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_resets.core_hold_q", "u_core.u_resets.cpri_hold_q", "u_core.u_resets.eth_hold_q"]
reason = "a domain reset from the CONTROL register asserts at once and is released through that domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan shift bypasses the reset synchronizers, and the tester holds rst_n high while it shifts"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["frame_sync"]
reason = "the radio frame pulse comes from the board with no clock"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "the tester starts memory BIST with no clock"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "the tester holds both for the whole of a mode"

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_ingress_fifo.wr_gray_q", "u_core.u_ingress_fifo.rd_gray_q",
  "u_core.u_cpri_fifo.wr_gray_q", "u_core.u_cpri_fifo.rd_gray_q",
  "u_core.u_ret_fifo.wr_gray_q", "u_core.u_ret_fifo.rd_gray_q",
]
reason = "Gray-coded FIFO pointers, each through a two-stage synchronizer"

# level and toggle flags
[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_eth_rx.overflow_toggle_q", "u_core.u_cpri_tx.running_q", "u_core.u_ret_tx.idle_q",
  "u_core.u_resets.u_eth_sync.stage2_q", "u_core.u_resets.u_cpri_sync.stage2_q",
]
reason = "the overflow toggle, the CPRI running and return idle levels, and the reset releases seen back, each through a two-stage synchronizer"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_core.u_ingress_fifo.storage", "u_core.u_cpri_fifo.storage", "u_core.u_ret_fifo.storage"]
reason = "a FIFO word is read only at an address that follows the synchronized write pointer"

[power]
mode = "func"
corner = "typ_1p20V_25C"

# each core supply pad feeds the core ring beside it, so the ring is held at the pad's centre. IOVDD and
# IOVSS feed no core cell and keep their block pins on the west bond pads
[power.sources]
VDD = [
  ["TopMetal2", 1964.0, 331.32], ["TopMetal2", 1391.0, 1365.9], ["TopMetal2", 3007.0, 1365.9],
  ["TopMetal2", 3613.0, 1365.9], ["TopMetal1", 3768.96, 508.0], ["TopMetal1", 331.2, 508.0],
]
VSS = [
  ["TopMetal2", 2048.0, 346.32], ["TopMetal2", 1492.0, 1350.9], ["TopMetal2", 3108.0, 1350.9],
  ["TopMetal2", 3714.0, 1350.9], ["TopMetal1", 3753.96, 736.0], ["TopMetal1", 346.2, 736.0],
]

# the kit's extra rules are left out, as when this level was released. Release 1.2's layout, which ECO 2 keeps,
# breaks two of them, Slt.c.TM1 and Slt.c.TM2, at its eight north and south supply feeds (README, Slits in the supply feeds)
[decks]
extra_rules = false

# release 1.1: a quarter under release 1.0's 51.59 mW on the same workload at the typical corner
[[goal]]
figure = "power_mw"
max = 38.7

# release 1.2's final database as make builds it. The ECO's wires lie on Metal1 to Metal4 and Via1 to Via3, and
# the check holds every other mask: the base layers, and the metal and via layers named here, which the ECO's
# wires do not use
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# a metal-only change on the spare cells
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the plan's 22 nets whose pins change (12 of release 1.2 and 10 new), and two neighbours that the router
# may move on its own
[[goal]]
figure = "nets_rerouted"
max = 24
