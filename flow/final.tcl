source [file join [file dirname [info script]] load.tcl]
load_checkpoint eco

file mkdir $build_dir/reports
check_placement
check_supply_pins
set antennas [check_antennas -report_file $build_dir/reports/final_antenna.rpt]
puts "antenna violations: $antennas"
report_utilization
save_checkpoint final
