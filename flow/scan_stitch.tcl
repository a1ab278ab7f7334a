set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set scan_cells [dict values $scan_masters]
set band_height [ord::microns_to_dbu $scan_band_height]

# the clock of a clock pin, named by its pad, through buffers and clock gates
proc clock_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    if {[[$driver getMaster] isPad]} {
      return [regsub {^u_pad_} [$driver getName] {}]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![string match sg13g2_buf_* $master]} {
      error "clock net [$net getName] is driven by [$driver getName], not by a pad, buffer or clock gate"
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# scan flops with their place and clock
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [clock_of [[$inst findITerm CLK] getNet]]]
}
set domains [lsort -unique [lmap flop $flops {lindex $flop 3}]]
puts "scan flops [llength $flops] in [llength $domains] clock domains: $domains"

# four strips of equal count from west to east, one chain each. within a strip the flops go by
# clock domain, so that a chain changes clock at most once per domain, then in bands from south
# to north, back and forth
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set keyed {}
  foreach flop [lrange $flops [expr {$chain * $count / $scan_chain_count}] [expr {($chain + 1) * $count / $scan_chain_count - 1}]] {
    lassign $flop inst x y domain
    set band [expr {($y - [$core yMin]) / $band_height}]
    lappend keyed [list [lsearch $domains $domain] $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order [lmap entry $keyed {lindex $entry 3}]

  # a synchronizer's first stage must not end a chain, which would time its capture from another
  # clock into scan_out, nor end a clock domain's run, where a lockup latch would load its output
  set last [expr {[llength $order] - 1}]
  for {set end 0} {$end <= $last} {incr end} {
    set domain [lindex $order $end 3]
    if {$end < $last && [lindex $order [expr {$end + 1}] 3] eq $domain} {
      continue
    }
    if {![string match *.stage1_q* [[lindex $order $end 0] getName]]} {
      continue
    }
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      set flop [lindex $order $index]
      if {![string match *.stage1_q* [[lindex $flop 0] getName]] && [lindex $flop 3] eq $domain} {
        lset order $index [lindex $order $end]
        lset order $end $flop
        break
      }
    }
  }
  lappend chains $order
}

# stitch scan_in[n] through the chain to scan_out[n], with a lockup latch where the clock
# changes. the latch is open while the clock of the flop before it is low, so it holds the
# bit through the next rising edge of either clock
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster $lockup_latch]
set gate_master [$db findMaster sg13g2_and2_1]
set gate_loads {}
set lockups 0
set chain_file [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set previous_flop ""
  set names {}
  foreach flop $order {
    lassign $flop inst x y domain
    if {$previous_flop ne "" && [lindex $previous_flop 3] ne $domain} {
      lassign $previous_flop previous_inst px py previous_domain
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$lockups]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_${chain}_$lockups]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $tie L_HI]
      set previous [output_net $latch Q]
      foreach cell [list $latch $tie] {
        $cell setLocation $px $py
        $cell setPlacementStatus PLACED
      }
      lappend names "[$latch getName] $previous_domain lockup"
      incr lockups
    }
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
    set previous_flop $flop
    lappend names "[string map {{\[} {[} {\]} {]}} [$inst getName]] $domain"
  }

  # the scan_out pad takes the chain in place of the tie-low that synthesis gave it, through a
  # gate that holds it low outside shift, so that functional and BIST modes see the RTL's constant
  set scan_out [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set tie_net [$scan_out getNet]
  unset_dont_touch [get_nets [$tie_net getName]]
  $scan_out disconnect
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  $scan_out connect [output_net $gate X]
  lassign [lindex $order end] tail_inst tail_x tail_y
  $gate setLocation $tail_x $tail_y
  $gate setPlacementStatus PLACED
  lappend gate_loads [list [$gate findITerm B] $tail_x $tail_y]
  while {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} {
      break
    }
    set input_net [expr {[string match sg13g2_buf_* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
    set tie_net $input_net
  }
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order] flops"
  puts $chain_file [join $names "\n"]
  puts [format "chain %d: %d flops, from %s to %s" $chain [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $chain_file
puts "lockup latches: $lockups"

# scan_en fans out through a tree of buffers, eight loads each, built from the leaves in chain
# order so that each group lies together
set buffer_master [$db findMaster $scan_buffer]
set loads {}
foreach order $chains {
  foreach flop $order {
    lappend loads [list [[lindex $flop 0] findITerm SCE] [lindex $flop 1] [lindex $flop 2]]
  }
}
set loads [concat $loads $gate_loads]
set level 0
set buffers 0
while {[llength $loads] > $scan_fanout} {
  set next {}
  for {set first 0} {$first < [llength $loads]} {incr first $scan_fanout} {
    set group [lrange $loads $first [expr {$first + $scan_fanout - 1}]]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$buffers]
    set net [odb::dbNet_create $block scan_en_${level}_$buffers]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set loads $next
  incr level
}
set scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
foreach load $loads {
  [lindex $load 0] connect $scan_en
}
puts "scan_en tree: $buffers buffers in $level levels"
