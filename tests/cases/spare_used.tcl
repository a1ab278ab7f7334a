read_db $env(CASE_INPUT)
set block [ord::get_db_block]

# an ECO takes the MUX2 of the first spare group and drives one inverter of the same group with it
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_*_mux2 [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set names [lsort $names]
if {[llength $names] == 0} {
  error "no spare MUX2 in $env(CASE_INPUT)"
}
set mux [$block findInst [lindex $names 0]]
set group [string range [$mux getName] 0 end-5]
set inverter [$block findInst ${group}_inv_0]
if {$inverter eq "NULL"} {
  error "spare group $group has no ${group}_inv_0"
}

# the flow protects its spares from repair, so the ECO lifts that first
$mux setDoNotTouch 0
$inverter setDoNotTouch 0
[[$inverter findITerm A] getNet] setDoNotTouch 0
set net [odb::dbNet_create $block ${group}_eco]
[$mux findITerm X] connect $net
set input [$inverter findITerm A]
$input disconnect
$input connect $net
puts "[$mux getName] now drives [$inverter getName]"
write_db $env(CASE_OUTPUT)
