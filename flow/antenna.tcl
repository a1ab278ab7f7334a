source [file join [file dirname [info script]] load.tcl]
load_checkpoint detail_route

set_routing_layers -signal $signal_layers
file mkdir $build_dir/reports

# diodes need free sites, so decap and fill leave the rows for the repair and come back after it
set round 0
set violations [check_antennas -report_file $build_dir/reports/antenna_$round.rpt]
while {$violations > 0 && $round < $antenna_rounds} {
  incr round
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  filler_placement [concat $decap_cells $filler_cells]
  global_connect
  detailed_route -output_drc $build_dir/reports/antenna_drc_$round.rpt -verbose 1
  set violations [check_antennas -report_file $build_dir/reports/antenna_$round.rpt]
  puts "antenna round $round: $violations violations, [count_markers $build_dir/reports/antenna_drc_$round.rpt] router markers"
}
check_placement
if {$violations > 0} {
  puts "antenna violations left: $violations"
}
save_checkpoint antenna
