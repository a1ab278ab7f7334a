# gilmer-fhb-deep, the derivative with 1,024-word banks and 64 reorder slots, in one level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 8.138

[[timing.clock]]
name = ["eth_rx_clk"]
modes = ["func", "mbist"]
period_ns = 16.0

[[timing.clock]]
name = ["cpri_clk"]
modes = ["func", "mbist"]
period_ns = 16.276

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# interfaces, timed at the pins
[[timing.port]]
name = ["eth_rx_data*", "eth_rx_valid", "eth_rx_last", "eth_rx_error"]
modes = ["func", "mbist"]
input_ns = [0.0, 7.2]

[[timing.port]]
name = ["cpri_tx_data*", "cpri_tx_k*"]
modes = ["func", "mbist"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["ret_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 7.2]

# board driver and load on every pin
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000.0

# 2% at 1.25 times the workload's power, so 1.6% at the simulated power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# throughput of the sustained workload
[[goal]]
figure = "bench_ingress_word_interval_cycles"
max = 3

[[goal]]
figure = "bench_basic_frame_interval_cycles"
min = 32
max = 32

[[goal]]
figure = "bench_playout_latency_cycles"
max = 9

# outline fixed at the derivative's RTL freeze: the core-limited die of 4,100 x 2,040 um, whose cell region against the south row holds 53% of its free rows
[[goal]]
figure = "die_area_um2"
max = 8364000
