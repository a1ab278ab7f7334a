source [file join [file dirname [info script]] load.tcl]

set corner [setting HANDOFF_CORNER slow]
set handoff_dir $build_dir/handoff

# each corner in a session of its own, with that corner's libraries alone
if {$corner eq "slow"} {
  set libs [concat $env(CELL_LIB) $env(IO_LIB) $env(MACRO_LIBS)]
} else {
  set libs [concat $env(FAST_CELL_LIB) $env(FAST_IO_LIB) $env(FAST_MACRO_LIBS)]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/final.odb

# the written constraints name the slow library in set_driving_cell, and the model would carry the board's
# driver into every input arc, so the model is made from a copy without those lines
set stream [open $handoff_dir/${top}_func.sdc]
set lines [split [read $stream] \n]
close $stream
set stream [open $handoff_dir/model_$corner.sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $stream
read_sdc $handoff_dir/model_$corner.sdc
file delete $handoff_dir/model_$corner.sdc

read_spef $handoff_dir/$top.spef
report_checks -path_delay min_max -format slack_only
write_timing_model -library_name ${top}_$corner -cell_name $top $handoff_dir/${top}_$corner.lib

# the model gives every supply the core voltage, so IOVDD takes the pad library's own
set stream [open $env([expr {$corner eq "slow" ? "IO_LIB" : "FAST_IO_LIB"}])]
regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read $stream] match io_voltage
close $stream
set model $handoff_dir/${top}_$corner.lib
set stream [open $model]
set text [read $stream]
close $stream
regsub {voltage_map\("IOVDD", [0-9.]+\)} $text "voltage_map(\"IOVDD\", $io_voltage)" text
set stream [open $model w]
puts -nonewline $stream $text
close $stream
