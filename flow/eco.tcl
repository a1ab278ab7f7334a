source [file join [file dirname [info script]] load.tcl]
load_checkpoint antenna scenes

# the stage's own extraction reads setup about 0.13 ns worse than sign-off's at the slow corner (0.082 ns
# here against 0.212 ns in sign-off on the same layout), so the repair aims 0.25 ns above the clock to
# leave sign-off about 0.35 ns
set eco_setup_margin 0.25

set_routing_layers -signal $signal_layers
file mkdir $build_dir/reports

# nets without a wire stay out of the file. These are mainly the pad nets, whose bond pad abuts the pad
# cell. With the pad Liberty loaded, extraction puts 1.5 pF on the pad pin's shapes, against the 0.22 pF
# that the Liberty gives, and that added about 1.7 ns to every clock's latency at the slow corner.
# the rules are nominal, so each corner reads a copy whose capacitance unit carries that corner's factor
proc extract_routes {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set wired_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend wired_nets [$net getName]
    }
  }
  write_spef -nets $wired_nets $::build_dir/$name.spef

  dict for {corner factor} $::rc_corner_factors {
    set spef $::build_dir/${name}_$corner.spef
    set in [open $::build_dir/$name.spef]
    set out [open $spef w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line match value unit]} {
        set line "*C_UNIT [expr {$value * $factor}] $unit"
      }
      puts $out $line
    }
    close $in
    close $out
    foreach scene [scene_names] {
      if {[string match *_$corner $scene]} {
        read_spef -corner $scene $spef
      }
    }
  }
}

extract_routes eco_before
report_scenes eco_before
set missed 0
foreach scene [scene_names] {
  foreach {type margin} [list max $eco_setup_margin min $eco_hold_margin] {
    set slack [worst_slack -$type -scene $scene]
    if {$slack < $margin} {
      puts [format "%s %s %.3f" $scene $type $slack]
      set missed 1
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# registers on port paths are timed from the mean clock arrival of their clock's registers. the tree
# builder balances the registers behind the FIFO word gates apart from the ungated ones, so the gated
# words arrive later and pull the mean away from the port registers. each port register whose clock
# arrives more than port_skew_target before that mean gets one buffer ahead of its clock pin, shared by
# the port registers of its leaf net. sign-off allows 0.5 ns where macros share the clock
set port_skew_target 0.3
set port_skew_buffer sg13g2_buf_2

# registers that a port's own clock launches or captures through that port; a port that is timed
# from another clock (the asynchronous inputs, bounded from core_clk) makes none
proc port_registers {clock} {
  set registers {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
      set end endpoint
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
      set end startpoint
    }
    foreach path $paths {
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      if {$launch eq "" || $capture eq "" || [get_name $launch] ne $clock || [get_name $capture] ne $clock} {
        continue
      }
      set inst [get_property [get_property $path $end] instance]
      foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
        dict set registers [get_full_name $clock_pin] 1
      }
    }
  }
  return [dict keys $registers]
}

proc early_port_registers {} {
  set groups {}
  foreach clock {core_clk eth_rx_clk cpri_clk} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
    set mean [expr {$sum / $count}]
    set early 0
    set ports [port_registers $clock]
    foreach name $ports {
      set pin [get_pins $name]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $mean - $::port_skew_target} {
        dict lappend groups [get_full_name [get_property $pin net]] $name
        incr early
      }
    }
    puts [format "%s: mean clock arrival %.3f ns over %d registers, %d port registers, %d of them more than %.2f ns early" \
      $clock $mean $count [llength $ports] $early $::port_skew_target]
  }
  return $groups
}
set early_groups [early_port_registers]
if {[dict size $early_groups]} {
  set missed 1
}

# the tree builder balances each gated bank with its domain's ungated registers on placement estimates,
# and after routing the banks came out up to 0.17 ns early. a gate whose bank arrives more than
# gate_skew_target before the ungated mean gets one buffer ahead of its clock pin
set gate_skew_target 0.05
set gate_skew_buffer sg13g2_buf_1

proc bank_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[bank_pins [$output getNet]]
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc early_gates {} {
  set banks {}
  set gated {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
      set pins [bank_pins [[$gate findITerm GCLK] getNet]]
      if {[llength $pins]} {
        dict set banks $gate $pins
        foreach pin $pins {
          dict set gated [get_full_name $pin] 1
        }
      }
    }
  }
  set early {}
  foreach clock {core_clk eth_rx_clk cpri_clk} {
    set ungated {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      if {![dict exists $gated [get_full_name $pin]] && ![$master isBlock]} {
        lappend ungated $pin
      }
    }
    if {[llength $ungated] == 0} {
      continue
    }
    set mean [mean_arrival $ungated]
    set count 0
    set early_count 0
    dict for {gate pins} $banks {
      set clock_pin [sta::db_to_sta_pin [$gate findITerm CLK]]
      if {[get_name [get_property $clock_pin clocks]] ne $clock} {
        continue
      }
      incr count
      if {[mean_arrival $pins] < $mean - $::gate_skew_target} {
        lappend early $gate
        incr early_count
      }
    }
    puts [format "%s: ungated mean %.3f ns, %d gates, %d of their banks more than %.2f ns early" \
      $clock $mean $count $early_count $::gate_skew_target]
  }
  return $early
}
set early_gates [early_gates]
if {[llength $early_gates]} {
  set missed 1
}

# with the fillers gone the decap band's rows stand open, so the new cells are legalized under a blockage
# of the band, which keeps every logic cell inside the cell region
proc legalize_in_region {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set region_top [ord::microns_to_dbu [cell_region_top]]
  set band ""
  if {$region_top < [$core yMax]} {
    set band [odb::dbBlockage_create $block [$core xMin] $region_top [$core xMax] [$core yMax]]
  }
  detailed_placement
  if {$band ne ""} {
    odb::dbBlockage_destroy $band
  }
}

# repair what the routes missed, place the new cells in rows freed of decap and fill, and route again
# what changed
if {$missed} {
  remove_fillers
  global_route -start_incremental
  set index 0
  dict for {net pins} $early_groups {
    insert_buffer -buffer_cell $port_skew_buffer -net [get_nets $net] -load_pins [get_pins $pins] \
      -buffer_name port_skew_$index -net_name port_skew_$index
    puts "port_skew_$index ahead of [llength $pins] port registers on $net"
    incr index
  }
  set index 0
  foreach gate $early_gates {
    set clock_pin [sta::db_to_sta_pin [$gate findITerm CLK]]
    insert_buffer -buffer_cell $gate_skew_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -buffer_name gate_skew_$index -net_name gate_skew_$index
    incr index
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  legalize_in_region
  filler_placement [concat $decap_cells $filler_cells]
  global_connect
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
  puts "eco route: [count_markers $build_dir/reports/eco_drc.rpt] router markers"
  check_antennas -report_file $build_dir/reports/eco_antenna.rpt
}
# on the repaired routes some leaf nets of a domain still lie further ahead of its latest register than
# the spread allows, and a late bank cannot be brought forward with a buffer. each register that arrives
# more than its domain's aim before the latest gets one buffer ahead of its clock pin, placed among the
# early registers of its leaf net. the aims keep some room under clock_spread_limits. the smallest
# buffer that keeps those registers spread_late_margin under the latest one is kept, since a small buffer
# on eight registers came out later than the latest
set spread_aims {core_clk 0.24 eth_rx_clk 0.095}
set spread_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set spread_late_margin 0.03
# clock slew at a register, slow corner; sign-off holds clock pins to 150 ps at the typical corner, which
# reads about 0.6 times the slow corner's slew
set spread_max_slew 0.22

proc early_leaves {} {
  set leaves {}
  dict for {clock aim} $::spread_aims {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      if {![$master isBlock] && [$master getName] ne $::lockup_latch} {
        lappend pins $pin
      }
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    dict set ::spread_latest $clock $latest
    set early 0
    foreach pin $pins {
      if {[get_property $pin arrival_max_rise] < $latest - $aim} {
        dict lappend leaves [get_full_name [get_property $pin net]] [list $clock $pin]
        incr early
      }
    }
    puts [format "%s: latest register %.3f ns, %d registers more than %.3f ns earlier" $clock $latest $early $aim]
  }
  return $leaves
}

proc last_arrival {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc max_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}

proc first_arrival {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# the buffer that drives a leaf net, where every load of the net is among the given register pins
proc leaf_driver {net pins} {
  set names [lmap pin $pins {get_full_name $pin}]
  set driver ""
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[get_full_name [sta::db_to_sta_pin $iterm]] ni $names} {
      return ""
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}

# a gated bank whose subtree buffers the tree builder sized for short wires can land late on the routes,
# and the spread pass below only delays the early end: one bank of release 1.4's base came out 0.5 ns
# behind its domain, behind sg13g2_buf_2 and sg13g2_buf_4 on 0.16 pF. each bank whose latest register
# arrives more than late_bank_margin after its domain's latest ungated register has its subtree buffers
# sized up, one size at a time up to gate_tree_buffer, until it comes within the margin

proc subtree_buffers {gate} {
  set buffers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $buffers
}

proc late_banks {} {
  set late {}
  set gated {}
  set banks {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
      set pins [bank_pins [[$gate findITerm GCLK] getNet]]
      if {[llength $pins]} {
        dict set banks $gate $pins
        foreach pin $pins {
          dict set gated [get_full_name $pin] 1
        }
      }
    }
  }
  foreach clock {core_clk eth_rx_clk} {
    set ungated {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      if {![dict exists $gated [get_full_name $pin]] && ![$master isBlock] && [$master getName] ne $::lockup_latch} {
        lappend ungated $pin
      }
    }
    set latest [last_arrival $ungated]
    set limit [expr {$latest + $::late_bank_margin}]
    set count 0
    dict for {gate pins} $banks {
      set clock_pin [sta::db_to_sta_pin [$gate findITerm CLK]]
      if {[get_name [get_property $clock_pin clocks]] eq $clock && [last_arrival $pins] > $limit} {
        lappend late [list $gate $pins $limit]
        incr count
      }
    }
    puts [format "%s: latest ungated register %.3f ns, %d gated banks later than %.3f ns" $clock $latest $count $limit]
  }
  return $late
}

proc leaf_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc size_late_banks {late} {
  set largest [regsub {.*_} $::gate_tree_buffer {}]
  foreach entry $late {
    lassign $entry gate pins limit
    set before [last_arrival $pins]
    set buffers [subtree_buffers $gate]
    set sized 0
    # a step that brings the bank no earlier, as where a larger first buffer loads the gate, is taken back
    while {[last_arrival $pins] > $limit} {
      set arrival [last_arrival $pins]
      set swapped {}
      foreach buffer $buffers {
        set master [$buffer getMaster]
        regexp {^sg13g2_buf_(\d+)$} [$master getName] match size
        if {$size < $largest} {
          $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
          lappend swapped $buffer $master
        }
      }
      if {[llength $swapped] == 0} {
        break
      }
      if {[last_arrival $pins] >= $arrival} {
        foreach {buffer master} $swapped {
          $buffer swapMaster $master
        }
        break
      }
      incr sized [expr {[llength $swapped] / 2}]
    }
    # a bank that sizing leaves late takes its gate's clock one buffer up the domain's tree, which the
    # new wire, not yet extracted, makes somewhat later than this estimate
    set moved 0
    set clock_iterm [$gate findITerm CLK]
    set driver [leaf_net_driver [$clock_iterm getNet]]
    if {[last_arrival $pins] > $limit && $driver ne ""} {
      set arrival [last_arrival $pins]
      set net [$clock_iterm getNet]
      $clock_iterm disconnect
      $clock_iterm connect [[$driver findITerm A] getNet]
      if {[last_arrival $pins] < $arrival} {
        set moved 1
      } else {
        $clock_iterm disconnect
        $clock_iterm connect $net
      }
    }
    puts [format "late bank: %s, %d registers, %.3f to %.3f ns with %d size steps on %d subtree buffers%s" \
      [$gate getName] [llength $pins] $before [last_arrival $pins] $sized [llength $buffers] \
      [expr {$moved ? ", clock moved up the tree" : ""}]]
  }
}

# the late banks and early leaves are judged on extracted routes. the new cells and a moved clock pin's
# new wire are not yet extracted then, so a second round, where spread_rounds asks for it, judges them again
# on the rerouted design
set index 0
for {set round 1} {$round <= $spread_rounds} {incr round} {
  set spread_latest {}
  extract_routes [expr {$round == 1 ? "eco_repaired" : "eco_spread"}]
  set late_banks {}
  if {$late_bank_margin ne ""} {
    set late_banks [late_banks]
  }
  set early_leaves [early_leaves]
  # the leads are brought in the first round only: a second buffer ahead of a pin that the first round
  # buffered put the derivative's u_bank_3 later still, 0.04 ns short of hold on its address pins at sign-off
  set leads_missed 0
  if {$sram_lead_tolerance ne "" && $round == 1} {
    source [file join [file dirname [info script]] sram_lead.tcl]
    sram_lead_report routed
    set leads_missed [sram_leads_missed]
  }
  if {$round > 1 || [llength $late_banks] || [dict size $early_leaves] || $leads_missed} {
    remove_fillers
    global_route -start_incremental
    if {[llength $late_banks]} {
      size_late_banks $late_banks
      set early_leaves [early_leaves]
    }
    set sizes {}
    dict for {net entries} $early_leaves {
      set clock [lindex $entries 0 0]
      set pins [lmap entry $entries {lindex $entry 1}]
      set limit [expr {[dict get $spread_latest $clock] - $spread_late_margin}]
      set target [expr {[dict get $spread_latest $clock] - [dict get $spread_aims $clock]}]

      # a leaf net whose registers are all early first takes a smaller driver, which keeps its routes
      set driver [leaf_driver $net $pins]
      if {$driver ne ""} {
        while {[regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] match size] && $size > 1} {
          set larger [$driver getMaster]
          $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {$size / 2}]]
          if {[last_arrival $pins] > $limit || [max_slew $pins] > $spread_max_slew} {
            $driver swapMaster $larger
            break
          }
          if {[first_arrival $pins] >= $target} {
            break
          }
        }
        if {[first_arrival $pins] >= $target} {
          dict incr sizes "driver [[$driver getMaster] getName]"
          puts [format "clock spread: %s driven by %s, %.3f to %.3f ns" $net [[$driver getMaster] getName] \
            [first_arrival $pins] [last_arrival $pins]]
          continue
        }
      }

      # else one buffer among the early registers, the smallest that keeps them under the limit
      set x 0
      set y 0
      foreach pin $pins {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set location [list [um [expr {$x / [llength $pins]}]] [um [expr {$y / [llength $pins]}]]]
      set buffer [insert_buffer -buffer_cell [lindex $spread_buffers 0] -net [get_nets $net] -load_pins $pins \
        -location $location -buffer_name clock_spread_$index -net_name clock_spread_$index]
      set buffer [[ord::get_db_block] findInst [get_name $buffer]]
      foreach master [lrange $spread_buffers 1 end] {
        if {[last_arrival $pins] <= $limit && [max_slew $pins] <= $spread_max_slew} {
          break
        }
        $buffer swapMaster [[ord::get_db] findMaster $master]
      }
      if {[last_arrival $pins] > $limit || [max_slew $pins] > $spread_max_slew} {
        remove_buffers [get_cells [$buffer getName]]
        dict incr sizes "left early"
        puts [format "clock spread: %s left early, %d registers" $net [llength $pins]]
        continue
      }
      dict incr sizes "buffer [[$buffer getMaster] getName]"
      puts [format "clock spread: %s buffered by %s, %.3f to %.3f ns" $net [[$buffer getMaster] getName] \
        [first_arrival $pins] [last_arrival $pins]]
      incr index
    }
    puts "clock spread: leaf nets with early registers: $sizes"

    # the new nets carry no extracted wire, so the buffers are sized on their pins' load alone
    if {$leads_missed} {
      set kept 0
      foreach entry [insert_lead_buffers] {
        incr kept [size_lead_buffer {*}$entry]
      }
      puts "sram lead: $kept pins buffered on the routes"
      sram_lead_report buffered
    }
    # the second round's routes are the last, so slew and load are repaired on them too: a repair buffer of
    # the clock tree stage on scan_en ended 0.16 ns over the gates' slew limit in release 1.4's first try
    if {$round > 1} {
      repair_design -slew_margin 10 -cap_margin 10

      # scan_en is constant in every mode, so the flow's timing gives its nets no slew, while sign-off
      # judges it: the buffers and inverters that setup repair put into its tree get the tree's upper size
      set upper_size [regsub {.*_} $scan_en_upper_buffer {}]
      set nets [list [[[[ord::get_db_block] findInst u_pad_scan_en] findITerm p2c] getNet]]
      set resized 0
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] match kind size]} {
            lappend nets [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            if {![string match scan_en_buffer_* [$inst getName]] && $size < $upper_size} {
              $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$upper_size]
              incr resized
            }
          }
        }
      }
      puts "scan_en tree: $resized repair buffers and inverters sized to $upper_size"
    }
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    legalize_in_region
    filler_placement [concat $decap_cells $filler_cells]
    global_connect
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_spread.rpt
    detailed_route -output_drc $build_dir/reports/spread_drc.rpt -verbose 1
    puts "spread route: [count_markers $build_dir/reports/spread_drc.rpt] router markers"
    check_antennas -report_file $build_dir/reports/spread_antenna.rpt
  }
}
check_placement
save_checkpoint eco

extract_routes eco
report_scenes eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
