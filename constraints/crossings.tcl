# clock domain crossings
# bound every path between two of the asynchronous clocks to one core period without clock latency, and drop
# its hold check, because the Gray pointers and two-stage synchronizers need a bound on skew and have no phase.
# clock groups would remove that bound
foreach launch {core_clk eth_rx_clk cpri_clk} {
  foreach capture {core_clk eth_rx_clk cpri_clk} {
    if {$launch ne $capture} {
      set_max_delay 8.138 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
