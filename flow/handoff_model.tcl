source [file join [file dirname [info script]] load.tcl]

set corner $env(HANDOFF_CORNER)
set handoff_dir $env(HANDOFF)

# each corner in a run of its own, with that corner's libraries alone. with several corners loaded, a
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

# the board's view of the ports of each clock: the outputs' arrival after the edge at the clock's pin, and the
# worst slack against the budgets. ports bounded without a clock (status) are left out
foreach kind {input output} {
  set figures [dict create]
  foreach delay {max min} {
    if {$kind eq "input"} {
      set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay $delay -group_path_count 10000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 10000 -endpoint_path_count 1]
    }
    foreach path $paths {
      set clock [get_property $path [expr {$kind eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
      if {$clock eq ""} {
        continue
      }
      set port [get_full_name [get_property $path [expr {$kind eq "input" ? "startpoint" : "endpoint"}]]]
      dict lappend figures "[get_name $clock] ports" $port
      dict lappend figures "[get_name $clock] $delay slack" [get_property $path slack]
      dict lappend figures "[get_name $clock] $delay arrival" [get_property $path arrival]
    }
  }
  foreach clock [lsort -unique [lmap key [dict keys $figures] {lindex $key 0}]] {
    set line [format "handoff: %s %ss of %s, %d ports" $corner $kind $clock [llength [lsort -unique [dict get $figures "$clock ports"]]]]
    foreach {delay check} {max setup min hold} {
      if {[dict exists $figures "$clock $delay slack"]} {
        append line [format ", %s slack %.3f ns" $check [tcl::mathfunc::min {*}[dict get $figures "$clock $delay slack"]]]
      }
    }
    if {$kind eq "output"} {
      append line [format ", clock to output %.3f to %.3f ns" [tcl::mathfunc::min {*}[dict get $figures "$clock min arrival"]] \
        [tcl::mathfunc::max {*}[dict get $figures "$clock max arrival"]]]
    }
    puts $line
  }
}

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
