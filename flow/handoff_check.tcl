source [file join [file dirname [info script]] load.tcl]

set handoff_dir $build_dir/handoff
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach lef [concat $env(TECH_LEF) $env(CELL_LEF) $env(IO_LEF) $env(BONDPAD_LEF) $env(MACRO_LEFS) $handoff_dir/$top.lef] {
  read_lef $lef
}
read_libraries
foreach corner {slow fast} {
  read_liberty $handoff_dir/${top}_$corner.lib
}
read_verilog $handoff_dir/$top.v
link_design $top

set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
puts "handoff: netlist $top with [llength $ports] ports"

# every view has the ports of the netlist, no more and no fewer
set abstract [[ord::get_db] findMaster $top]
if {$abstract eq "NULL"} {
  fail "$top.lef holds no macro $top"
} else {
  set pins {}
  foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  set pins [lsort $pins]
  puts "handoff: $top.lef with [llength $pins] signal pins"
  if {$pins ne $ports} {
    fail "$top.lef pins differ from the ports"
  }
}
foreach corner {slow fast} {
  set pins [lsort [lmap pin [get_lib_pins ${top}_$corner/$top/*] {get_name $pin}]]
  puts "handoff: ${top}_$corner.lib with [llength $pins] pins"
  if {$pins ne $ports} {
    fail "${top}_$corner.lib pins differ from the ports"
  }
}

# drivers left unannotated are those of nets without a wire: pad nets, unused SRAM outputs and spare outputs
read_spef $handoff_dir/$top.spef
report_parasitic_annotation

foreach sdc $mode_sdc_files {
  set mode [file rootname [file tail $sdc]]
  read_sdc -mode $mode $handoff_dir/${top}_$mode.sdc
  puts "handoff: ${top}_$mode.sdc read, [llength [all_clocks]] clocks"
}

# the power-aware netlist adds the four supply ports and nothing else
set cells [llength [get_cells *]]
read_verilog $handoff_dir/${top}_power.v
link_design $top
set extra {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $ports} {
    lappend extra [get_full_name $port]
  }
}
set extra [lsort $extra]
puts "handoff: ${top}_power.v with [llength [get_cells *]] cells and the supply ports $extra"
if {$extra ne {IOVDD IOVSS VDD VSS} || [llength [get_cells *]] != $cells} {
  fail "${top}_power.v differs from $top.v by more than its supply ports"
}

if {$failures} {
  error "$failures hand-off views fail"
}
puts "handoff: views read back"
