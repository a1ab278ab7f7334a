create_clock -name core_clk -period 8.138 [get_ports core_clk]
create_clock -name eth_rx_clk -period 16.0 [get_ports eth_rx_clk]
create_clock -name cpri_clk -period 16.276 [get_ports cpri_clk]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] crossings.tcl]

# mode pins
# memory BIST holds test_mode high and scan_en low, and the reset synchronizers work as in functional mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.tcl]
source [file join [file dirname [info script]] ports.tcl]
