read_db $env(CASE_INPUT)
set block [ord::get_db_block]

# two pads of one side trade places
lassign $env(CASE_PADS) first_name second_name
set first [$block findInst $first_name]
set second [$block findInst $second_name]
if {$first eq "NULL" || $second eq "NULL"} {
  error "no pad $first_name or $second_name"
}
set first_place [$first getLocation]
set status [$first getPlacementStatus]
foreach pad [list $first $second] {
  $pad setPlacementStatus PLACED
}
$first setLocation {*}[$second getLocation]
$second setLocation {*}$first_place
foreach pad [list $first $second] {
  $pad setPlacementStatus $status
}
puts "$first_name and $second_name swapped"
write_db $env(CASE_OUTPUT)
