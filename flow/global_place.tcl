source [file join [file dirname [info script]] load.tcl]
load_checkpoint pdn

set_routing_layers -signal $signal_layers
repair_tie_fanout -separation $tie_separation
global_connect

global_placement -timing_driven -routability_driven -density $place_density

# scan stitching by location goes here
if {$post_global_place_hook ne ""} {
  source $post_global_place_hook
}

report_utilization
save_checkpoint global_place
