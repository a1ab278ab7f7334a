source [file join [file dirname [info script]] load.tcl]

set stage [setting NETLIST_STAGE global_place]
set netlist_out [setting NETLIST_OUT $build_dir/$stage.v]
load_checkpoint $stage

# the equivalence copy drops ports that only scan drives; the checkpoint itself is not written back
foreach pattern [setting REMOVED_PORTS ""] {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] || [string match "$pattern\\\[*" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $netlist_out
