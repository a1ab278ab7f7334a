set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
source flow/settings.tcl
read_db $build_dir/$stage.odb
read_liberty $env(CELL_LIB)
foreach lib [concat $env(IO_LIB) $env(MACRO_LIBS)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $env(RC_TCL)
set block [ord::get_db_block]
set failures 0

# routed wires are extracted, placed ones estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  file mkdir $build_dir/checks
  extract_parasitics -ext_model_file $env(RCX_RULES)
  write_spef $build_dir/checks/clocks.spef
  read_spef $build_dir/checks/clocks.spef
  puts "clocks: parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "clocks: parasitics estimated from placement"
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || $value > 1e10} {
    puts "FAIL no clock arrival at [get_full_name $pin]"
    incr ::failures
    return 0.0
  }
  return $value
}

proc is_macro {pin} {
  return [[[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]
}

# the clock's arrival where its pad hands it to the core; the port's own net is left out, since
# extraction prices the bond pad's metal on it far above the sign-off parasitics
proc pad_output_arrival {clock} {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock]]] {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      return [arrival $output]
    }
  }
  puts "FAIL no pad drives $clock"
  incr ::failures
  return 0.0
}

# insertion delay from the pad and spread of each clock at its registers, macros aside, for the record
foreach clock {core_clk eth_rx_clk cpri_clk} {
  set root [pad_output_arrival $clock]
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_macro $pin]} {
      lappend times [expr {[arrival $pin] - $root}]
    }
  }
  if {[llength $times] == 0} {
    puts "FAIL $clock reaches no register"
    incr failures
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clocks: %-10s %5d registers, insertion from the pad %.3f to %.3f ns (mean %.3f), spread %.3f ns" \
    $clock [llength $times] $low $high $mean [expr {$high - $low}]]
}

# the registers that a net feeds, through buffers and inverters
proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(buf|inv|dly)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$output getNet]]
        }
      }
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# the register that drives a net, through buffers and inverters
proc register_before {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(buf|inv|dly)} [$master getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [register_before [$input getNet]]
        }
      }
    } elseif {[$master isSequential] && ![$master isBlock]} {
      return [list $inst]
    }
  }
  return {}
}

# each sram's clock pins against its port registers: those that drive its inputs and those that its read data feeds
set lead_limit [expr {2 * $sram_clock_lead}]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set registers {}
  set clock_times {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {[string match *CLK $pin_name]} {
      lappend clock_times [arrival [get_pins $name/$pin_name]]
    } elseif {[$iterm isOutputSignal]} {
      lappend registers {*}[registers_behind $net]
    } else {
      lappend registers {*}[register_before $net]
    }
  }
  set times {}
  foreach register [lsort -unique $registers] {
    foreach pin [get_pins -of_objects [get_cells [$register getName]] -filter "is_register_clock == 1"] {
      lappend times [arrival $pin]
    }
  }
  if {[llength $times] == 0 || [llength $clock_times] == 0} {
    puts "FAIL $name has no clocked pin or no port register"
    incr failures
    continue
  }
  incr macros
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set early [tcl::mathfunc::min {*}$clock_times]
  set late [tcl::mathfunc::max {*}$clock_times]
  set lead [expr {$mean - $late}]
  puts [format "clocks: %-36s %4d port registers at %.3f ns, clock pins %.3f to %.3f ns, lead %.3f ns" \
    $name [llength $times] $mean $early $late $lead]
  if {$lead <= 0 || $mean - $early > $lead_limit} {
    puts [format "FAIL %s leads its port registers by %.3f to %.3f ns, planned %.3f within 0 to %.3f" \
      $name $lead [expr {$mean - $early}] $sram_clock_lead $lead_limit]
    incr failures
  }
}
if {$macros == 0} {
  puts "FAIL no sram clock pin found"
  incr failures
}

if {$failures} {
  puts "clocks check: $failures failures"
  exit 1
}
puts "clocks check: passed"
