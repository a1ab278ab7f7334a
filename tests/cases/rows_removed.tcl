read_db $env(CASE_INPUT)
set block [ord::get_db_block]

# rows from this height above the core's south edge are removed, and their cells stay where they are
set cut [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu $env(CASE_ROWS_BELOW)]}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $cut} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows removed: $removed, from [ord::dbu_to_microns $cut] um up"
if {$removed == 0} {
  error "no row lies above [ord::dbu_to_microns $cut] um"
}
write_db $env(CASE_OUTPUT)
