source [file join [file dirname [info script]] load.tcl]
load_checkpoint sram_registers

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# gates in the middle of their banks
source [file join [file dirname [info script]] clock_gates.tcl]
detailed_placement

proc macros_of {units} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach unit $units {
        if {[regexp "(^|\[./\])${unit}\[./\]u_macro\$" [$inst getName]]} {
          lappend found $inst
        }
      }
    }
  }
  return $found
}

proc pad_net {pad} {
  return [[[$::block findInst $pad] findITerm p2c] getNet]
}

# channel between the pin edges of rows A and B
set row_a [macros_of $row_a_macros]
set row_b [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [macros_of $row_b_macros]]
set channel_x1 [tcl::mathfunc::min {*}[lmap inst $row_b {[$inst getBBox] xMin}]]
set channel_x2 [tcl::mathfunc::max {*}[lmap inst $row_b {[$inst getBBox] xMax}]]
set channel_y1 [tcl::mathfunc::max {*}[lmap inst $row_a {[$inst getBBox] yMax}]]
set channel_y2 [tcl::mathfunc::min {*}[lmap inst $row_b {[$inst getBBox] yMin}]]
set centre_x [expr {($channel_x1 + $channel_x2) / 2}]
set centre_y [expr {($channel_y1 + $channel_y2) / 2}]

# the trunk takes the row B gap nearest the pad. the centre gap is left to the signals between the
# north band and the channel, which fill it
set pin_box [[[$block findInst u_pad_core_clk] findITerm p2c] getBBox]
set pad_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set gap_x ""
foreach left [lrange $row_b 0 end-1] right [lrange $row_b 1 end] {
  set x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
  if {$gap_x eq "" || abs($x - $pad_x) < abs($gap_x - $pad_x)} {
    set gap_x $x
  }
}
set band_y [expr {([[[lindex $row_b 0] getBBox] yMax] + [ord::microns_to_dbu [cell_region_top]]) / 2}]

# core_clk trunk from the pad into the north band, along it to the gap, down the gap and along the
# channel to its centre, with a buffer every clock_trunk_step. the tree fans out from the last net
set corners [list \
  [list $pad_x [[$block getCoreArea] yMax]] \
  [list $pad_x $band_y] \
  [list $gap_x $band_y] \
  [list $gap_x $centre_y] \
  [list $centre_x $centre_y]]
set step [ord::microns_to_dbu $clock_trunk_step]
set points [list [lindex $corners 0]]
set run 0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  for {set along [expr {$step - $run}]} {$along < $length} {incr along $step} {
    lappend points [list [expr {$x1 + ($x2 - $x1) * $along / $length}] [expr {$y1 + ($y2 - $y1) * $along / $length}]]
  }
  set run [expr {($run + $length) % $step}]
}
if {[lindex $points end] ne [lindex $corners end]} {
  lappend points [lindex $corners end]
}

set net [pad_net u_pad_core_clk]
set index 0
foreach point $points {
  lassign $point x y
  set buffer [insert_buffer -buffer_cell $clock_trunk_buffer -net [get_nets [$net getName]] \
    -location [list [um $x] [um $y]] -buffer_name clock_trunk_$index -net_name clock_trunk_$index]
  set net [[[$block findInst [get_name $buffer]] findITerm X] getNet]
  incr index
}
set tap_net [$net getName]
set trunk_length 0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  incr trunk_length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
puts [format "core_clk trunk: %d buffers over %.0f um, from the pad to (%.1f, %.1f)" \
  [llength $points] [um $trunk_length] [um $centre_x] [um $centre_y]]

# sram clock pins lead the registers that they feed, which gives the read paths time. the tree
# builder's options in CTS_OPTIONS build this latency as skew and then drop it
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] || [string match *CLK [[$iterm getMTerm] getName]]} {
        lappend sram_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set_clock_latency -[expr {$sram_clock_lead}] [get_pins $sram_clock_pins]

# each gate's bank gets a subtree of its own before the domain's tree is built. the tree builder then
# sees the delay through the gate and its subtree and taps the gate's clock pin that much earlier, so the
# bank arrives with the domain's ungated registers. built in the same call as the domain's tree, the
# gated banks came out 0.6 ns late
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "gated clocks: [llength $gated_nets]"
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $clock_fanout {*}$cts_options {*}$gate_tree_options
}

# the tree builder drives each bank's few registers from sg13g2_buf_16 for a 35 ps edge. below the gates a
# smaller cell keeps the edge within the clock slew limit, at a fraction of the area and of the power while
# the bank loads. the subtrees are held through the domain's tree, which would size them up again, and that
# tree is built on their new delays
set resized 0
set subtree_buffers {}
foreach gate_net $gated_nets {
  set nets [list [$block findNet $gate_net]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_(\d+)$} $master match size]} {
        if {$size > [regsub {.*_} $gate_tree_buffer {}]} {
          $inst swapMaster [[ord::get_db] findMaster $gate_tree_buffer]
          incr resized
        }
        lappend subtree_buffers [$inst getName]
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
}
puts "gated subtrees: $resized buffers resized to $gate_tree_buffer"
set_dont_touch $subtree_buffers

# trees below the trunk's end and from the south clock pads, with the gates among their sinks
set clock_nets [list $tap_net [[pad_net u_pad_eth_rx_clk] getName] [[pad_net u_pad_cpri_clk] getName]]
clock_tree_synthesis -clk_nets $clock_nets -sink_clustering_size $clock_fanout {*}$cts_options
unset_dont_touch $subtree_buffers

unset_clock_latency [get_pins $sram_clock_pins]

# the tree builder can leave a clock of ten registers or fewer on its source net, which then has no tree
foreach pad {u_pad_core_clk u_pad_eth_rx_clk u_pad_cpri_clk} {
  set net [pad_net $pad]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"
        && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    puts "$pad: no tree, buffering [$net getName]"
    insert_buffer -buffer_cell $clock_leaf_buffer -net [get_nets [$net getName]] \
      -buffer_name ${pad}_tree -net_name ${pad}_tree
  }
}

# scan_en is held constant in every mode, so repair would size its tree for area alone. the upper
# levels get sg13g2_buf_4 and the whole tree stays as built
set scan_en_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_en_buffer_(\d+)_} [$inst getName] match level]} {
    if {$level > 0} {
      $inst swapMaster [[ord::get_db] findMaster $scan_en_upper_buffer]
    }
    lappend scan_en_buffers [$inst getName]
  }
}
set_dont_touch $scan_en_buffers
puts "scan_en tree: [llength $scan_en_buffers] buffers kept"

# propagated clocks, every mode
read_scenes
estimate_parasitics -placement
# the routed repair brings each sram to its lead, since the tree's estimates moved the leads by up to 0.25 ns
# on the routes, and pins moved here changed the routes enough to spread core_clk past its limit
if {$sram_lead_tolerance ne ""} {
  source [file join [file dirname [info script]] sram_lead.tcl]
  sram_lead_report tree
}
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
report_utilization
report_scenes cts
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_checkpoint cts
