source flow/load.tcl

read_db $::env(ECO_START)
read_libraries
read_scenes
source $::env(RC_TCL)
set_thread_count $threads
set_routing_layers -signal $signal_layers
file mkdir $build_dir/reports

set block [ord::get_db_block]

# pins and their nets before and after, from the ECO's table; a pin on another net than the table's
# release 1.2 net means that the start is not release 1.2's database
set changes {}
set stream [open $::env(ECO_CONNECTIONS)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line cell pin from to
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "no pin $cell/$pin in the database"
  }
  set net [[$inst findITerm $pin] getNet]
  set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$name ne $from && !($from eq "-" && [llength [$net getITerms]] == 1)} {
    error "$cell/$pin is on $name, where the ECO table expects $from"
  }
  if {$from ne $to} {
    lappend changes $inst $pin $to
  }
}
close $stream

# a net that loses a pin loses its wires and is routed again; a net that only gains a pin keeps its wires,
# and the router adds the branch to the new pin, so that the upper layers of long nets stay as they are
global_route -start_incremental
set touched {}
set losing {}
foreach {inst pin name} $changes {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    if {[lsearch -exact $touched $old] < 0} {
      lappend touched $old
    }
    if {[lsearch -exact $losing $old] < 0} {
      lappend losing $old
    }
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  $iterm disconnect
  $iterm connect $net
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
set emptied {}
foreach net $touched {
  if {[$net getWire] ne "NULL" && [lsearch -exact $losing $net] >= 0} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend emptied $net
  }
}
# the unloaded output nets of the spares that now drive other nets
foreach net $emptied {
  set touched [lsearch -all -inline -not -exact $touched $net]
  odb::dbNet_destroy $net
}
puts "nets with new pins: [llength $touched], of which routed again whole: [llength $losing]: [lmap net $losing {$net getName}]"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco2.rpt
detailed_route -output_drc $build_dir/reports/eco2_drc.rpt -verbose 1
puts "detailed route: [count_markers $build_dir/reports/eco2_drc.rpt] violations"

# no diode can be added, so antenna violations fail the stage
set antennas [check_antennas -report_file $build_dir/reports/eco2_antenna.rpt]
puts "antenna violations: $antennas"
check_placement
check_supply_pins
report_utilization
save_checkpoint eco2
if {$antennas > 0} {
  error "$antennas antenna violations after the ECO route"
}

# parasitics of the wired nets at each corner, as the frozen flow's routed repair writes them; pad nets
# without a wire stay out, and each corner's copy carries its capacitance factor
extract_parasitics -ext_model_file $::env(RCX_RULES)
set wired_nets {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired_nets [$net getName]
  }
}
write_spef -nets $wired_nets $build_dir/eco2.spef
dict for {corner factor} $rc_corner_factors {
  set in [open $build_dir/eco2.spef]
  set out [open $build_dir/eco2_$corner.spef w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line match value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
    }
    puts $out $line
  }
  close $in
  close $out
  foreach scene [scene_names] {
    if {[string match *_$corner $scene]} {
      read_spef -corner $scene $build_dir/eco2_$corner.spef
    }
  }
}

# the slack of the new paths, through each release 1.2 pin that the ECO moved, in every mode and corner
report_scenes eco2
file delete $build_dir/reports/eco2_path.rpt
foreach {inst pin name} $changes {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set through [get_pins [$inst getName]/$pin]
  foreach scene [scene_names] {
    foreach type {max min} {
      set paths [find_timing_paths -path_delay $type -through $through -scenes $scene]
      puts [format "eco2 path %s/%s %-12s %s %.3f" [$inst getName] $pin $scene $type [get_property [lindex $paths 0] slack]]
    }
  }
  report_checks -path_delay max -through $through -scenes mbist_slow -format full_clock_expanded >> $build_dir/reports/eco2_path.rpt
}
