set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build_dir/detail_place.def"}]
source flow/settings.tcl
read_db $build_dir/$stage.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# empty row area after detailed placement, from that stage's def and the masters' sizes
set handle [open $placed_def]
set units 0
set row_area 0.0
set cell_area 0.0
set section ""
while {[gets $handle line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+) STEP} $line -> site_name columns lines]} {
    set site NULL
    foreach lib [$db getLibs] {
      if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
      }
    }
    if {$site eq "NULL"} {
      puts "FAIL site $site_name of $placed_def is unknown"
      exit 1
    }
    set row_area [expr {$row_area + $columns * $lines * [um [$site getWidth]] * [um [$site getHeight]]}]
    continue
  }
  if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> section]} {
    continue
  }
  if {$section eq "COMPONENTS" && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      puts "FAIL master $master_name of $placed_def is unknown"
      exit 1
    }
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
}
close $handle
if {$units == 0 || $row_area <= 0 || $cell_area <= 0} {
  puts "FAIL $placed_def has no units, rows or placed cells"
  exit 1
}
set empty [expr {$row_area - $cell_area}]

# decap of the checked stage
set decap_area 0.0
set decaps 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    set decap_area [expr {$decap_area + [master_area [$inst getMaster]]}]
    incr decaps
  }
}

set share [expr {100.0 * $decap_area / $empty}]
puts [format "decap: %d cells, %.0f um2 in %.0f um2 of rows left empty after detailed placement (%.0f um2 of rows, %.0f um2 of cells): %.1f %%, at least %.0f %%" \
  $decaps $decap_area $empty $row_area $cell_area $share [expr {100.0 * $decap_share}]]
if {$share < 100.0 * $decap_share} {
  puts [format "FAIL decap covers %.1f %% of the empty row area, planned at least %.0f %%" $share [expr {100.0 * $decap_share}]]
  exit 1
}
puts "decap check: passed"
