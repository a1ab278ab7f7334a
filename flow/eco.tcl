source [file join [file dirname [info script]] load.tcl]
load_checkpoint antenna scenes

set_routing_layers -signal $signal_layers
file mkdir $build_dir/reports

# nets without a wire stay out of the file. These are mainly the pad nets, whose bond pad abuts the pad
# cell. With the pad Liberty loaded, extraction puts 1.5 pF on the pad pin's shapes, against the 0.22 pF
# that the Liberty gives, and that added about 1.7 ns to every clock's latency at the slow corner.
# the rules are nominal, so each corner reads a copy whose capacitance unit carries that corner's factor
proc extract_routes {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set wired_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend wired_nets [$net getName]
    }
  }
  write_spef -nets $wired_nets $::build_dir/$name.spef

  dict for {corner factor} $::rc_corner_factors {
    set spef $::build_dir/${name}_$corner.spef
    set in [open $::build_dir/$name.spef]
    set out [open $spef w]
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
        read_spef -corner $scene $spef
      }
    }
  }
}

extract_routes eco_before
report_scenes eco_before
set missed 0
foreach scene [scene_names] {
  foreach {type margin} [list max $eco_setup_margin min $eco_hold_margin] {
    set slack [worst_slack -$type -scene $scene]
    if {$slack < $margin} {
      puts [format "%s %s %.3f" $scene $type $slack]
      set missed 1
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair what the routes missed, place the new cells in rows freed of decap and fill, and route again
# what changed
if {$missed} {
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  filler_placement [concat $decap_cells $filler_cells]
  global_connect
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
  puts "eco route: [count_markers $build_dir/reports/eco_drc.rpt] router markers"
  check_antennas -report_file $build_dir/reports/eco_antenna.rpt
}
check_placement
save_checkpoint eco

extract_routes eco
report_scenes eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
