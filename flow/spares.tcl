source [file join [file dirname [info script]] load.tcl]
load_checkpoint cts scenes

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set region_top [ord::microns_to_dbu [cell_region_top]]
set tile [ord::microns_to_dbu $spare_tile]

# the place nearest a tile's centre in a row of the tile with room for a whole group
proc row_point {x1 y1 x2 y2 width} {
  set centre_x [expr {($x1 + $x2) / 2}]
  set centre_y [expr {($y1 + $y2) / 2}]
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set left [expr {max([$box xMin], $x1)}]
    set right [expr {min([$box xMax], $x2) - $width}]
    if {[$box yMin] < $y1 || [$box yMax] > $y2 || $right < $left} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set x [expr {max($left, min($centre_x - $width / 2, $right))}]
    set x [expr {[$box xMin] + ($x - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
    if {$x > $right} {
      continue
    }
    set distance [expr {abs($x + $width / 2 - $centre_x) + abs([$box yMin] - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x [$box yMin] [$row getOrient]]
    }
  }
  return [lrange $best 1 3]
}

# every input of a group is tied, eight pins at most to a tie cell
set group {
  nand2_0 sg13g2_nand2_1 {A 1 B 1}
  nand2_1 sg13g2_nand2_1 {A 1 B 1}
  nor2_0 sg13g2_nor2_1 {A 0 B 0}
  nor2_1 sg13g2_nor2_1 {A 0 B 0}
  inv_0 sg13g2_inv_1 {A 1}
  inv_1 sg13g2_inv_1 {A 1}
  mux2 sg13g2_mux2_1 {A0 0 A1 0 S 1}
  flop sg13g2_dfrbpq_1 {D 0 CLK 0 RESET_B 1}
}

set group_width 0
foreach master [concat sg13g2_tielo sg13g2_tiehi [lmap {cell master pins} $group {set master}]] {
  incr group_width [[$db findMaster $master] getWidth]
}

# rows too narrow for a whole group are removed from a tile that has no wider row, because no group
# could ever be whole there. Such tiles hold only the strips between the core's west edge and the
# halos of rows A and B. The few cells in the strips move to rows nearby
set removed_rows {}
for {set y1 [$core yMin]} {$y1 < $region_top} {incr y1 $tile} {
  for {set x1 [$core xMin]} {$x1 < [$core xMax]} {incr x1 $tile} {
    set x2 [expr {min($x1 + $tile, [$core xMax])}]
    set y2 [expr {min($y1 + $tile, $region_top)}]
    set narrow_rows {}
    set keep 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
        continue
      }
      if {[$box dx] >= $group_width || [$box xMin] < $x1 || [$box xMax] > $x2} {
        set keep 1
        break
      }
      lappend narrow_rows $row
    }
    if {!$keep} {
      lappend removed_rows {*}$narrow_rows
    }
  }
}
set removed_boxes [lmap row $removed_rows {$row getBBox}]
set removed_area 0.0
foreach box $removed_boxes {
  set removed_area [expr {$removed_area + [um [$box dx]] * [um [$box dy]]}]
}
set moved_cells {}
foreach inst [$block getInsts] {
  set cell [$inst getBBox]
  if {![[$inst getMaster] isCore]} {
    continue
  }
  foreach box $removed_boxes {
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend moved_cells [$inst getName]
      break
    }
  }
}
foreach row $removed_rows {
  odb::dbRow_destroy $row
}
puts [format "rows too narrow for a spare group removed: %d, %.0f um2, with %d cells to move: %s" \
  [llength $removed_rows] $removed_area [llength $moved_cells] $moved_cells]

set groups 0
set narrow_tiles {}
set spare_cells {}
set spare_nets {}
for {set y1 [$core yMin]} {$y1 < $region_top} {incr y1 $tile} {
  for {set x1 [$core xMin]} {$x1 < [$core xMax]} {incr x1 $tile} {
    set x2 [expr {min($x1 + $tile, [$core xMax])}]
    set y2 [expr {min($y1 + $tile, $region_top)}]
    set point [row_point $x1 $y1 $x2 $y2 $group_width]
    if {$point eq ""} {
      if {[row_point $x1 $y1 $x2 $y2 0] ne ""} {
        lappend narrow_tiles [format "(%.0f, %.0f)" [um $x1] [um $y1]]
      }
      continue
    }
    lassign $point x y orient
    set name spare_[expr {($x1 - [$core xMin]) / $tile}]_[expr {($y1 - [$core yMin]) / $tile}]
    foreach value {0 1} master {sg13g2_tielo sg13g2_tiehi} pin {L_LO L_HI} {
      set tie [odb::dbInst_create $block [$db findMaster $master] ${name}_tie$value]
      # a net named like its cell breaks netlist readers that keep one name space
      set tie_net($value) [odb::dbNet_create $block ${name}_level$value]
      [$tie findITerm $pin] connect $tie_net($value)
      lappend spare_cells $tie
      lappend spare_nets $tie_net($value)
    }
    foreach {cell master pins} $group {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$cell]
      foreach {pin value} $pins {
        [$inst findITerm $pin] connect $tie_net($value)
      }
      lappend spare_cells $inst
    }
    # the group is laid side by side in one row and held there, so that legalization moves the
    # logic cells around it rather than pushing the group out of a crowded tile
    foreach inst [lrange $spare_cells end-9 end] {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
    incr groups
  }
}

global_connect
set_dont_touch [lmap inst $spare_cells {$inst getName}]
set_dont_touch [lmap net $spare_nets {$net getName}]
detailed_placement
check_placement

# later legalization leaves the groups in their tiles
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}

# every group inside its tile, and the share of the cell area
set spare_area 0.0
set outside {}
foreach inst $spare_cells {
  set box [$inst getBBox]
  set spare_area [expr {$spare_area + [um [$box dx]] * [um [$box dy]]}]
  regexp {^spare_(\d+)_(\d+)_} [$inst getName] match column row
  set x1 [expr {[$core xMin] + $column * $tile}]
  set y1 [expr {[$core yMin] + $row * $tile}]
  if {[$box xMin] < $x1 || [$box xMax] > $x1 + $tile || [$box yMin] < $y1 || [$box yMax] > $y1 + $tile} {
    lappend outside [$inst getName]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set cell_area [expr {$cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
puts "tiles whose rows have no room for a group: [llength $narrow_tiles] $narrow_tiles"
puts [format "spare groups: %d, %d cells, %.0f um2, %.2f %% of the cell area" \
  $groups [llength $spare_cells] $spare_area [expr {100.0 * $spare_area / $cell_area}]]
if {[llength $outside]} {
  error "spare cells outside their tile: [lrange $outside 0 9]"
}
if {$spare_area > $spare_area_limit * $cell_area} {
  error "spare groups take over [expr {100 * $spare_area_limit}] % of the cell area"
}

estimate_parasitics -placement
report_utilization
report_scenes spares
save_checkpoint spares
