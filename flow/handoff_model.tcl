source [file join [file dirname [info script]] load.tcl]

set corner $env(HANDOFF_CORNER)
set handoff_dir $env(HANDOFF)

# each corner in a session of its own, with that corner's libraries alone. with several corners loaded, a
# model takes the slow corner's clock-to-output at the fast corner too
foreach lib $env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $build_dir/final.odb
set_thread_count $threads

# the model would carry the board's driver into every input arc, so it is made from a copy of the
# constraints without set_driving_cell
set stream [open $handoff_dir/${top}_func.sdc]
set lines [split [read $stream] \n]
close $stream
set model_sdc $handoff_dir/model_$corner.sdc
set stream [open $model_sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $stream
read_sdc $model_sdc
file delete $model_sdc

read_spef $handoff_dir/${top}_$corner.spef
report_parasitic_annotation
report_checks -path_delay min_max -format slack_only
puts [format "handoff: %s flat timing, setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

set model $handoff_dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model

# the writer gives every supply the core voltage, so IOVDD takes the pad library's own
set io_voltage ""
foreach lib $env(HANDOFF_LIBS) {
  set stream [open $lib]
  regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read $stream] match io_voltage
  close $stream
}
if {$io_voltage eq ""} {
  error "no library of the $corner corner gives the IOVDD voltage"
}
set stream [open $model]
set text [read $stream]
close $stream
if {![regsub {voltage_map\("IOVDD", [0-9.]+\)} $text "voltage_map(\"IOVDD\", $io_voltage)" text]} {
  error "$model has no voltage_map for IOVDD"
}
set stream [open $model w]
puts -nonewline $stream $text
close $stream
