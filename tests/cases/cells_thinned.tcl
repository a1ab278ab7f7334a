# a bad input for the floorplan check's utilization window: the cell region is lowered to CASE_REGION_HEIGHT,
# below the core's top, every cell above it and every CASE_EVERY-th combinational cell below it are deleted,
# so that the rows of the lower region stand far emptier than planned. Held cells and nets (ties, spares)
# are released first. The deleted registers also break the scan chains, which the check reports as well.
read_db $env(CASE_INPUT)
set block [ord::get_db_block]

# the region ends on a whole row, as the check counts it
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [expr {int([ord::microns_to_dbu $env(CASE_REGION_HEIGHT)] / $row_height)}]
set cut [expr {[[$block getCoreArea] yMin] + $rows * $row_height}]
set every $env(CASE_EVERY)
set deleted_above 0
set deleted_below 0
set seen 0
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  $inst setDoNotTouch 0
  if {[[$inst getBBox] yMin] >= $cut} {
    odb::dbInst_destroy $inst
    incr deleted_above
  } elseif {![$master isSequential] && [incr seen] % $every == 0} {
    odb::dbInst_destroy $inst
    incr deleted_below
  }
}
puts "cells deleted: $deleted_above above [ord::dbu_to_microns $cut] um, $deleted_below of $seen below it"
if {$deleted_below == 0} {
  error "no combinational cell lies below [ord::dbu_to_microns $cut] um"
}
write_db $env(CASE_OUTPUT)
