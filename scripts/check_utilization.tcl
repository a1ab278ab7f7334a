set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
source flow/settings.tcl
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# free rows of the cell region; rows under macros and halos were removed by the floorplan
set core [$block getCoreArea]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set region_top [expr {min([um [$core yMax]], [um [$core yMin]] + floor($cell_region_height / $row_height) * $row_height)}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set top [expr {min([um [$box yMax]], $region_top)}]
  if {$top > [um [$box yMin]]} {
    set row_area [expr {$row_area + [um [$box dx]] * ($top - [um [$box yMin]])}]
  }
}
if {$row_area <= 0} {
  puts "FAIL no rows in the cell region"
  exit 1
}

# standard cells without fill and decap, which are spacers
set cell_area 0.0
set cells 0
set above 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
    if {[um [[$inst getBBox] yMin]] >= $region_top} {
      incr above
    }
  }
}

set utilization [expr {100.0 * $cell_area / $row_area}]
set low [expr {100.0 * ($target_utilization - $utilization_tolerance)}]
set high [expr {100.0 * ($target_utilization + $utilization_tolerance)}]
puts [format "utilization %.2f %% (%d cells, %.0f um2 on %.0f um2 of free rows up to y = %.2f um), planned %.1f to %.1f %%" \
  $utilization $cells $cell_area $row_area $region_top $low $high]
set status 0
if {$utilization < $low || $utilization > $high} {
  puts [format "FAIL cell region utilization %.2f %% is outside %.1f to %.1f %%" $utilization $low $high]
  set status 1
}
if {$above > 0} {
  puts "FAIL $above standard cells lie above the cell region"
  set status 1
}
if {$status} {
  exit 1
}
puts "utilization check: passed"
