read_db $env(CASE_INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]

# one logic cell goes to the decap band, a row above the top of the cell region
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set top [expr {[$core yMin] + int($env(CASE_REGION_HEIGHT) / [ord::dbu_to_microns $row_height]) * $row_height}]
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]] && [[$inst getBBox] yMin] < $top} {
    $inst setLocation [[$inst getBBox] xMin] [expr {$top + $row_height}]
    puts "moved [$inst getName] to y = [ord::dbu_to_microns [expr {$top + $row_height}]] um"
    write_db $env(CASE_OUTPUT)
    exit 0
  }
}
error "no NAND2 lies in the cell region"
