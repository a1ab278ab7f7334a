source [file join [file dirname [info script]] load.tcl]
load_checkpoint global_route

set block [ord::get_db_block]
set region_top [ord::microns_to_dbu [cell_region_top]]

# the decap band above the cell region opens for decap
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] yMin] >= $region_top} {
    odb::dbBlockage_destroy $blockage
  }
}

# empty row area inside and above the cell region, before the decap
proc row_area {below} {
  set region_top [ord::microns_to_dbu [cell_region_top]]
  set area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {([$box yMin] < $region_top) == $below} {
      set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
    }
  }
  return $area
}

proc cell_area {below pattern} {
  set region_top [ord::microns_to_dbu [cell_region_top]]
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [string match $pattern [$master getName]]
        && ([lindex [$inst getLocation] 1] < $region_top) == $below} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

set empty_inside [expr {[row_area 1] - [cell_area 1 *]}]
set empty_outside [expr {[row_area 0] - [cell_area 0 *]}]

# decap cells take every gap of four sites or more, and fill cells the rest
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

set decap_inside [cell_area 1 sg13g2_decap_*]
set decap_outside [cell_area 0 sg13g2_decap_*]
puts [format "decap in the cell region: %.0f um2 in %.0f um2 of empty rows, %.1f %%" \
  $decap_inside $empty_inside [expr {100.0 * $decap_inside / $empty_inside}]]
puts [format "decap above the cell region: %.0f um2 in %.0f um2 of empty rows, %.1f %%" \
  $decap_outside $empty_outside [expr {100.0 * $decap_outside / max($empty_outside, 1.0)}]]
if {$decap_inside < $decap_share * $empty_inside} {
  error "decap fills less than [expr {100 * $decap_share}] % of the empty rows"
}

save_checkpoint decap
