source [file join [file dirname [info script]] load.tcl]
load_checkpoint final scenes

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# constraints of each mode as timed after the clock tree
foreach sdc $mode_sdc_files {
  set mode [file rootname [file tail $sdc]]
  write_sdc -mode $mode $handoff_dir/${top}_$mode.sdc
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

# the kit's rules hold one model, so one extraction serves both corners. nets without a wire are left
# out, so that the pad nets, which join each bond pad to its pad cell by abutment, keep the pad's own
# pin capacitance from its Liberty
extract_parasitics -ext_model_file $env(RCX_RULES)
set wired_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired_nets [$net getName]
  }
}
write_spef -nets $wired_nets $handoff_dir/$top.spef
