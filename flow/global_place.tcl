source [file join [file dirname [info script]] load.tcl]
load_checkpoint pdn

set_routing_layers -signal $signal_layers
if {$clock_cluster ne ""} {
  source [file join [file dirname [info script]] clock_cluster.tcl]
}
global_placement -timing_driven -routability_driven -density $place_density

# tie cells by location
source [file join [file dirname [info script]] ties.tcl]

# clock gates beside their banks, before the chains are stitched by location
source [file join [file dirname [info script]] clock_gates.tcl]

# scan stitching by location
if {$post_global_place_hook ne ""} {
  source $post_global_place_hook
}

global_connect

check_supply_pins
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "endpoints are unconstrained after global placement"
}
report_utilization
save_checkpoint global_place
