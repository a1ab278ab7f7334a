read_db $env(CASE_INPUT)
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# the routed wire of the net into one pad becomes a single segment on the given layer
set pad [$block findInst $env(CASE_PAD)]
if {$pad eq "NULL"} {
  error "no pad $env(CASE_PAD)"
}
set net [[$pad findITerm c2p] getNet]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "the net into $env(CASE_PAD) is not routed"
}
set points {}
foreach iterm [$net getITerms] {
  lassign [$iterm getAvgXY] found x y
  lappend points $x $y
}
lassign $points x1 y1 x2 y2
if {$x1 != $x2} {
  set y2 $y1
} else {
  set x2 $x1
}
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer $env(CASE_LAYER)] ROUTED
$encoder addPoint $x1 $y1
$encoder addPoint $x2 $y2
$encoder end
puts [format "%s: one %s segment from (%.2f, %.2f) to (%.2f, %.2f) um" [$net getName] $env(CASE_LAYER) \
  [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
write_db $env(CASE_OUTPUT)
