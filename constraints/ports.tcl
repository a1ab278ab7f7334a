# Ethernet input, timed at the eth_rx_clk pin
set ethernet_inputs [get_ports {eth_rx_data[*] eth_rx_valid eth_rx_last eth_rx_error}]
set_input_delay -clock eth_rx_clk -max 7.2 $ethernet_inputs
set_input_delay -clock eth_rx_clk -min 0.0 $ethernet_inputs

# return stream, timed at the eth_rx_clk pin
set return_outputs [get_ports {ret_data[*] ret_valid ret_last}]
set_output_delay -clock eth_rx_clk -max 7.2 $return_outputs
set_output_delay -clock eth_rx_clk -min 0.0 $return_outputs

# CPRI output, timed at the cpri_clk pin
set cpri_outputs [get_ports {cpri_tx_data[*] cpri_tx_k[*]}]
set_output_delay -clock cpri_clk -max 6.5 $cpri_outputs
set_output_delay -clock cpri_clk -min 0.0 $cpri_outputs

# scan chains
# in shift the tester drives and reads them at the core_clk pin. outside shift scan_out is held low
if {[info exists scan_shift] && $scan_shift} {
  set_input_delay -clock core_clk -max 10.0 [get_ports {scan_in[*]}]
  set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
  set_output_delay -clock core_clk -max 10.0 [get_ports {scan_out[*]}]
  set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]
} else {
  set_input_delay -clock core_clk 0.0 [get_ports {scan_in[*]}]
  set_output_delay -clock core_clk 0.0 [get_ports {scan_out[*]}]
  # outside shift scan_in is a level that the board holds, so it is bounded like the asynchronous inputs
  set_max_delay 8.138 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  # no hold check on a level that the board holds
  set_false_path -hold -from [get_ports {scan_in[*]}]
}

# asynchronous inputs
# bound rst_n, frame_sync and bist_start to one core period and drop their hold checks, because the board
# drives them with no clock and each enters through a synchronizer. the zero input delay only makes each a
# start point, so that the bound reaches the first synchronizer stage
set_input_delay -clock core_clk 0.0 [get_ports {rst_n frame_sync bist_start}]
set_max_delay 8.138 -ignore_clock_latency -from [get_ports {rst_n frame_sync bist_start}]
set_false_path -hold -from [get_ports {rst_n frame_sync bist_start}]

# status levels
# bound status[1:0] to one core period and drop their hold checks, because the board reads them as levels
# with no clock
set_max_delay 8.138 -ignore_clock_latency -to [get_ports {status[*]}]
set_false_path -hold -to [get_ports {status[*]}]
