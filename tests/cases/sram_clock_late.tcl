read_db $env(CASE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# a chain of delay cells between one SRAM and its clock net, placed on the macro's clock pin
set macro [$block findInst $env(CASE_MACRO)]
if {$macro eq "NULL"} {
  error "no macro $env(CASE_MACRO)"
}
set clock_pins {}
foreach iterm [$macro getITerms] {
  if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    lappend clock_pins $iterm
  }
}
if {[llength $clock_pins] == 0} {
  error "$env(CASE_MACRO) has no connected clock pin"
}
set net [[lindex $clock_pins 0] getNet]
lassign [[lindex $clock_pins 0] getAvgXY] found x y
set master [$db findMaster $env(CASE_DELAY_CELL)]
for {set stage 0} {$stage < $env(CASE_DELAY_STAGES)} {incr stage} {
  set cell [odb::dbInst_create $block $master case_clock_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block case_clock_delay_$stage]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
}
foreach iterm $clock_pins {
  $iterm disconnect
  $iterm connect $net
}
puts "$env(CASE_MACRO): [llength $clock_pins] clock pins behind $env(CASE_DELAY_STAGES) cells $env(CASE_DELAY_CELL)"
write_db $env(CASE_OUTPUT)
