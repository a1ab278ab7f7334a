source [file join [file dirname [info script]] settings.tcl]

set ir_dir $env(IR_BUILD)
set dump $ir_dir/peak.vcd

# final database at the typical corner
read_db $build_dir/final.odb
foreach lib [concat $env(TYP_CELL_LIB) $env(TYP_IO_LIB) $env(TYP_MACRO_LIBS)] {
  read_liberty $lib
}
set clock_tree_built 1
read_sdc $sdc_file
read_spef $build_dir/eco.spef
set_thread_count $threads

set stream [open $ir_dir/span.txt]
lassign [gets $stream] from_ns to_ns
close $stream
puts [format "span %.3f to %.3f ns, %.3f us" $from_ns $to_ns [expr {($to_ns - $from_ns) / 1000.0}]]
read_vcd -scope gilmer_fhb_tb/dut $dump

# every signal pin needs its activity from the dump, or from the clocks and constants of the mode
set origins [dict create]
foreach pin [get_pins */*] {
  dict incr origins [lindex [get_property $pin activity] 2]
}
set pins 0
set known 0
dict for {origin count} $origins {
  incr pins $count
  if {$origin in {vcd clock constant}} {
    incr known $count
  }
}
puts "pin activity: $origins"
set share [expr {100.0 * $known / $pins}]
puts [format "annotated pins: %d of %d (%.2f%%)" $known $pins $share]
if {$share < 95.0} {
  error [format "only %.2f%% of the pins have an activity from the dump, clocks or constants" $share]
}

report_power -digits 4 > $ir_dir/power.rpt
report_power -format json -digits 6 > $ir_dir/power.json
report_power -instances [get_cells *] -format json -digits 6 > $ir_dir/instances.json
report_power -digits 4
