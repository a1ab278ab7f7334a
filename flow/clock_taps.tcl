# moving a late clock sink up its tree. the sinks leave their net for the nearest net above it that arrives at
# least a buffer's delay before the aim, and a leaf that drove only them is removed with its buffer
set tap_buffer_delay 0.1
set tap_levels 3

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc earlier_tap {pins aim} {
  set net [[lindex $pins 0] getNet]
  set tap ""
  for {set level 0} {$level < $::tap_levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {[get_property [sta::db_to_sta_pin [net_driver $net]] arrival_max_rise] < $aim - $::tap_buffer_delay} {
      set tap $net
      break
    }
  }
  if {$tap eq ""} {
    return ""
  }
  set old [[lindex $pins 0] getNet]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $tap
  }
  while {$old ne $tap && [input_loads $old] == 0} {
    set driver [[net_driver $old] getInst]
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $upper
  }
  return $tap
}

# the size of a tap buffer that brings a measure latest while it stays at or before the aim, within the slew
# bound at the sinks, or else the earliest
proc size_tap_buffer {buffer sinks measure aim masters max_slew} {
  set best ""
  set best_value ""
  set earliest ""
  set earliest_value ""
  foreach master $masters {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set slew [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max}]]
    if {$slew > $max_slew} {
      continue
    }
    set value [{*}$measure]
    if {$value <= $aim && ($best eq "" || $value > $best_value)} {
      set best $master
      set best_value $value
    }
    if {$earliest eq "" || $value < $earliest_value} {
      set earliest $master
      set earliest_value $value
    }
  }
  if {$best eq ""} {
    set best [expr {$earliest eq "" ? [lindex $masters end] : $earliest}]
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  return [expr {$best_value ne ""}]
}
