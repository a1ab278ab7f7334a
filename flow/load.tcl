source [file join [file dirname [info script]] settings.tcl]

proc read_libraries {} {
  read_liberty $::env(CELL_LIB)
  foreach lib [concat $::env(IO_LIB) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc load_checkpoint {name {timing ideal}} {
  read_db $::build_dir/$name.odb
  read_libraries
  if {$timing eq "ideal"} {
    read_sdc $::sdc_file
  } else {
    read_scenes
  }
  source $::env(RC_TCL)
  set_dont_use $::dont_use
  set_thread_count $::threads
}

# behind the clock tree every mode is timed at the slow and the fast corner. each constraint file
# is read into a mode of its own, and scan_shift is cleared first because shift.sdc sets it
proc read_scenes {} {
  set slow [concat $::env(CELL_LIB) $::env(IO_LIB) $::env(MACRO_LIBS)]
  set fast [concat $::env(FAST_CELL_LIB) $::env(FAST_IO_LIB) $::env(FAST_MACRO_LIBS)]
  foreach lib $fast {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  foreach sdc $::mode_sdc_files {
    set mode [file rootname [file tail $sdc]]
    unset -nocomplain ::scan_shift
    read_sdc -mode $mode $sdc
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
  }
  unset -nocomplain ::scan_shift
}

proc scene_names {} {
  set names {}
  foreach sdc $::mode_sdc_files {
    foreach corner {slow fast} {
      lappend names [file rootname [file tail $sdc]]_$corner
    }
  }
  return $names
}

# worst slack of each group, clock latency and skew, for every scene
proc report_scenes {stage} {
  file mkdir $::build_dir/reports
  set report $::build_dir/reports/${stage}_timing.rpt
  file delete $report
  foreach scene [scene_names] {
    puts [format "%-12s setup %7.3f tns %8.3f  hold %7.3f tns %8.3f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    set stream [open $report a]
    puts $stream "scene $scene"
    close $stream
    report_checks -path_delay max -format slack_only -scenes $scene >> $report
    report_checks -path_delay min -format slack_only -scenes $scene >> $report
    report_clock_latency -scenes $scene >> $report
    report_clock_skew -scenes $scene >> $report
    report_clock_skew -hold -scenes $scene >> $report
  }
}

proc save_checkpoint {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# top of the cell region, on a row boundary and at most the core's top
proc cell_region_top {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [expr {int(floor($::cell_region_height / [um $row_height]))}]
  return [um [expr {min([$core yMax], [$core yMin] + $rows * $row_height)}]]
}

# every supply pin of every instance on a net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

proc report_utilization {} {
  set block [ord::get_db_block]
  set region_top [cell_region_top]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set top [expr {min([um [$box yMax]], $region_top)}]
    if {$top > [um [$box yMin]]} {
      set row_area [expr {$row_area + [um [$box dx]] * ($top - [um [$box yMin]])}]
    }
  }
  set cell_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr cell_count
    }
  }
  puts [format "standard cells %d, %.0f um2 on %.0f um2 of free rows: utilization %.1f %%, target %.0f %%" \
    $cell_count $cell_area $row_area [expr {100.0 * $cell_area / $row_area}] [expr {100.0 * $::target_utilization}]]
}

# entries of a report of the router, one for each violation or overflowing gcell edge
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
