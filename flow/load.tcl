source [file join [file dirname [info script]] settings.tcl]

proc read_libraries {} {
  read_liberty $::env(CELL_LIB)
  foreach lib [concat $::env(IO_LIB) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc load_checkpoint {name} {
  read_db $::build_dir/$name.odb
  read_libraries
  read_sdc $::sdc_file
  source $::env(RC_TCL)
  set_dont_use $::dont_use
  set_thread_count $::threads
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
    if {[$master isCore]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr cell_count
    }
  }
  puts [format "standard cells %d, %.0f um2 on %.0f um2 of free rows: utilization %.1f %%, target %.0f %%" \
    $cell_count $cell_area $row_area [expr {100.0 * $cell_area / $row_area}] [expr {100.0 * $::target_utilization}]]
}
