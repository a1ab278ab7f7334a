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
global_connect
check_placement

estimate_parasitics -placement
report_design_area
report_utilization
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_checkpoint detail_place
