source [file join [file dirname [info script]] load.tcl]
load_checkpoint final scenes

set handoff_dir $env(HANDOFF)
file mkdir $handoff_dir

# constraints of each mode as timed after the clock tree. the writer names the slow library in set_driving_cell,
# which a run with another corner's libraries cannot find, so the library is taken out and the cell found by its name
foreach sdc $mode_sdc_files {
  set mode [file rootname [file tail $sdc]]
  set written $handoff_dir/${top}_$mode.sdc
  write_sdc -mode $mode $written
  set stream [open $written]
  set text [read $stream]
  close $stream
  regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
  set stream [open $written w]
  puts -nonewline $stream $text
  close $stream
}

write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef

# netlist with supply connections, without bond pads, corners, pad fillers, decap and fill
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(bondpad_|sg13g2_Corner|sg13g2_Filler|sg13g2_decap_|sg13g2_fill_)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical_masters $handoff_dir/${top}_power.v

# parasitics as the routed repair extracts them. nets without a wire are left out, so that each pad net keeps
# its pad pin's capacitance from the Liberty. the rules are nominal, and each corner's file carries that corner's
# capacitance factor in its unit as the routed repair and the sign-off apply it, with resistance left nominal
extract_parasitics -ext_model_file $env(RCX_RULES)
set wired_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired_nets [$net getName]
  }
}
set nominal $handoff_dir/nominal.spef
write_spef -nets $wired_nets $nominal
set stream [open $nominal]
set text [read $stream]
close $stream
file delete $nominal

set rc_factors [dict merge {typ 1.0} $rc_corner_factors]
foreach corner $env(HANDOFF_CORNERS) {
  if {![dict exists $rc_factors $corner]} {
    error "no RC factor for the corner $corner"
  }
  set factor [dict get $rc_factors $corner]
  if {![regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $text match value unit]} {
    error "the extraction wrote no capacitance unit"
  }
  set scaled [regsub {\*C_UNIT\s+\S+\s+\S+} $text "*C_UNIT [expr {$value * $factor}] $unit"]
  set stream [open $handoff_dir/${top}_$corner.spef w]
  puts -nonewline $stream $scaled
  close $stream
  puts "handoff: ${top}_$corner.spef, capacitance times $factor"
}
