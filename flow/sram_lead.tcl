# each sram's clock pins brought to sram_lead_aim ahead of the mean clock arrival of the registers that take its
# read data. the tree builder holds the lead only as skew, and on the derivative's routes its leads came out
# between 0.61 and 1.00 ns against the 0.7 ns it was built for. a pin that is late gets a buffer of its own on a
# net higher up the tree, a pin that is early a buffer of its own on its leaf net, and the buffer's size sets
# the arrival
source [file join [file dirname [info script]] clock_taps.tcl]

set sram_lead_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_lead_max_slew 0.22

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE}} {
      return [sta::db_to_sta_pin $iterm]
    }
  }
  return ""
}

# registers behind the read data pins of one port, through buffers
proc sram_read_registers {sram port} {
  set registers {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          set pin [clock_pin $inst]
          if {$pin ne ""} {
            dict set registers [get_full_name $pin] $pin
          }
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $registers]
}

proc mean_arrival_of {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# every sram with its read port's clock pin, the clock pins on that pin's net and the read registers
proc sram_read_ports {} {
  set ports {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach port {B A} {
      set clock [$inst findITerm ${port}_CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      set registers [sram_read_registers $inst $port]
      if {[llength $registers] == 0} {
        continue
      }
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] eq [$clock getNet]} {
          lappend pins $iterm
        }
      }
      lappend ports [list $inst $clock $pins $registers]
      break
    }
  }
  return $ports
}

proc sram_lead_report {label} {
  foreach port [sram_read_ports] {
    lassign $port inst clock pins registers
    set arrival [get_property [sta::db_to_sta_pin $clock] arrival_max_rise]
    puts [format "sram lead %s: %s %s at %.3f ns, %d read registers at %.3f ns, lead %.3f ns" $label \
      [$inst getName] [[$clock getMTerm] getName] $arrival [llength $registers] [mean_arrival_of $registers] \
      [expr {[mean_arrival_of $registers] - $arrival}]]
  }
}

# the size of a lead buffer that brings the sram pin latest while it still leads by the plan, within the slew
# bound, or else the earliest. a lead under the plan costs the read path and hold into the sram, and one over
# it only the sram's input setup, which has about 5 ns to spare, so on an early pin's own leaf the buffer, which
# adds at least 0.1 ns, is taken out again where no size keeps the plan
proc size_lead_buffer {buffer clock aim {unbuffered ""}} {
  set best ""
  set best_arrival ""
  set earliest ""
  set earliest_arrival ""
  foreach master $::sram_lead_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set pin [sta::db_to_sta_pin $clock]
    if {[get_property $pin slew_max] > $::sram_lead_max_slew} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival <= $aim && ($best eq "" || $arrival > $best_arrival)} {
      set best $master
      set best_arrival $arrival
    }
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $master
      set earliest_arrival $arrival
    }
  }
  if {$unbuffered ne "" && $best eq ""} {
    remove_buffers [get_cells [$buffer getName]]
    return 0
  }
  if {$best eq ""} {
    set best [expr {$earliest eq "" ? [lindex $::sram_lead_buffers end] : $earliest}]
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  return 1
}

# a pin is late by more than the tolerance, or early by enough for a buffer to keep the plan
proc lead_missed {arrival aim} {
  return [expr {$arrival > $aim + $::sram_lead_tolerance
    || $arrival < $aim - $::sram_lead_tolerance - $::tap_buffer_delay}]
}

proc sram_leads_missed {} {
  set missed 0
  foreach port [sram_read_ports] {
    lassign $port inst clock pins registers
    set arrival [get_property [sta::db_to_sta_pin $clock] arrival_max_rise]
    incr missed [lead_missed $arrival [expr {[mean_arrival_of $registers] - $::sram_lead_aim}]]
  }
  return $missed
}

# new lead buffers, and the aim of each, for the pins whose lead misses the plan by more than the tolerance
proc insert_lead_buffers {} {
  set block [ord::get_db_block]
  set inserted {}
  # the buffers' names count on across the routed repair's rounds
  if {![info exists ::sram_lead_index]} {
    set ::sram_lead_index 0
  }
  foreach port [sram_read_ports] {
    lassign $port inst clock pins registers
    set arrival [get_property [sta::db_to_sta_pin $clock] arrival_max_rise]
    set aim [expr {[mean_arrival_of $registers] - $::sram_lead_aim}]
    if {![lead_missed $arrival $aim]} {
      continue
    }

    # a late pin moves up its tree
    set tap [$clock getNet]
    set unbuffered $arrival
    if {$arrival > $aim} {
      set upper [earlier_tap $pins $aim]
      if {$upper ne ""} {
        set tap $upper
        set unbuffered ""
      }
    }
    set box [$clock getBBox]
    set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffer [insert_buffer -buffer_cell [lindex $::sram_lead_buffers 2] -net [get_nets [$tap getName]] \
      -load_pins [lmap iterm $pins {sta::db_to_sta_pin $iterm}] -location $location \
      -buffer_name sram_lead_$::sram_lead_index -net_name sram_lead_$::sram_lead_index]
    lappend inserted [list [$block findInst [get_name $buffer]] $clock $aim $unbuffered]
    incr ::sram_lead_index
  }
  return $inserted
}
