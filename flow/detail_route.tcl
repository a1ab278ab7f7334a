source [file join [file dirname [info script]] load.tcl]
load_checkpoint decap

set_routing_layers -signal $signal_layers
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/detail_route_drc.rpt -verbose 1

set violations [count_markers $build_dir/reports/detail_route_drc.rpt]
puts "detailed route: $violations violations"
check_antennas -report_file $build_dir/reports/detail_route_antenna.rpt
save_checkpoint detail_route
