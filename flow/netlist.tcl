source [file join [file dirname [info script]] load.tcl]

set stage [setting NETLIST_STAGE global_place]
set netlist_out [setting NETLIST_OUT $build_dir/$stage.v]
load_checkpoint $stage

# the equivalence copy holds the scan enable at 0 behind its pad, because the checker compares the pad as a box
# and so cannot carry a constant from the port through it. only the loads that scan insertion added move
if {[setting HOLD_SCAN_ENABLE 0]} {
  set block [ord::get_db_block]
  set scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] equivalence_scan_hold]
  set held [odb::dbNet_create $block equivalence_scan_hold]
  [$tie findITerm L_LO] connect $held
  foreach iterm [$scan_en getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match scan_en_buffer_* $name] || [string match scan_out_gate_* $name] || [[$iterm getMTerm] getName] eq "SCE"} {
      $iterm disconnect
      $iterm connect $held
    }
  }
}

# bond pads, corners, pad fillers, decap and fill cells carry no logic
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(bondpad_|sg13g2_Corner|sg13g2_Filler|sg13g2_decap_|sg13g2_fill_)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $netlist_out
