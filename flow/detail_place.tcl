source [file join [file dirname [info script]] load.tcl]
load_checkpoint global_place

set_routing_layers -signal $signal_layers
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# legalizing moves some buffers of the first repair off their nets' path
estimate_parasitics -placement
repair_design
detailed_placement

if {$place_setup_margin ne ""} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $place_setup_margin
  detailed_placement
}

global_connect
check_placement

estimate_parasitics -placement
report_design_area
report_utilization
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# setup at the slow corner, worst slack per path group and the worst paths of core_clk
file mkdir $build_dir/reports
report_checks -path_delay max -format slack_only > $build_dir/reports/detail_place_setup.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $build_dir/reports/detail_place_paths.rpt
report_checks -path_delay max -format slack_only

save_checkpoint detail_place
