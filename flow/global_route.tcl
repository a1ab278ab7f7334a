source [file join [file dirname [info script]] load.tcl]
load_checkpoint spares scenes

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
puts "overflow after the first route: [count_markers $build_dir/reports/congestion.rpt] gcell edges"

estimate_parasitics -global_routing
report_scenes global_route_before_repair

# repair on the routes, then route again what moved
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$global_route_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

# antenna diodes, placed and routed in the same way
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_antenna.rpt
global_connect
check_placement
check_antennas

# the reserves of routing_adjustments count as used, so a gcell edge listed here may still have free tracks
puts "overflow: [count_markers $build_dir/reports/congestion_antenna.rpt] gcell edges over the adjusted capacity"

estimate_parasitics -global_routing
report_utilization
report_scenes global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_checkpoint global_route
