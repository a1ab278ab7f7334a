# the tester drives all three clock pins from one 25 MHz source, so they share one waveform and are timed together
create_clock -name core_clk -period 40.0 -waveform {0 20} [get_ports core_clk]
create_clock -name eth_rx_clk -period 40.0 -waveform {0 20} [get_ports eth_rx_clk]
create_clock -name cpri_clk -period 40.0 -waveform {0 20} [get_ports cpri_clk]
source [file join [file dirname [info script]] clocks.tcl]

# mode pins
# scan shift holds test_mode and scan_en high, which also bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set scan_shift 1
source [file join [file dirname [info script]] environment.tcl]
source [file join [file dirname [info script]] ports.tcl]
