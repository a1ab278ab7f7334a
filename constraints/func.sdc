create_clock -name core_clk -period 8.138 [get_ports core_clk]
create_clock -name eth_rx_clk -period 16.0 [get_ports eth_rx_clk]
create_clock -name cpri_clk -period 16.276 [get_ports cpri_clk]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] crossings.tcl]

# mode pins
# the board holds test_mode and scan_en low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.tcl]
source [file join [file dirname [info script]] ports.tcl]
