read_db $env(CASE_INPUT)
set block [ord::get_db_block]

# one pin that the ECO table names goes to another net than the table's
set inst [$block findInst $env(CASE_CELL)]
if {$inst eq "NULL"} {
  error "no cell $env(CASE_CELL) in $env(CASE_INPUT)"
}
set net [$block findNet $env(CASE_NET)]
if {$net eq "NULL"} {
  error "no net $env(CASE_NET) in $env(CASE_INPUT)"
}
$inst setDoNotTouch 0
$net setDoNotTouch 0
set iterm [$inst findITerm $env(CASE_PIN)]
[$iterm getNet] setDoNotTouch 0
$iterm disconnect
$iterm connect $net
puts "$env(CASE_CELL)/$env(CASE_PIN) now on $env(CASE_NET)"
write_db $env(CASE_OUTPUT)
