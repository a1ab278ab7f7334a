set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "global_place"}]
set chain_file [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "$build_dir/scan_chains.txt"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# die, from the pinout; a derivative gives its own height
set planned_width 4100
set planned_height [expr {[info exists ::env(DIE_HEIGHT)] && $::env(DIE_HEIGHT) ne "" ? $::env(DIE_HEIGHT) : 1700}]
set die [$block getDieArea]
if {abs([um [$die dx]] - $planned_width) > 1 || abs([um [$die dy]] - $planned_height) > 1} {
  fail "die is [um [$die dx]] x [um [$die dy]] um, planned $planned_width x $planned_height"
} else {
  pass "die $planned_width x $planned_height um"
}

# pad sides and order, west to east and south to north
proc bus {name from to} {
  set step [expr {$from <= $to ? 1 : -1}]
  set names {}
  for {set bit $from} {$bit != $to + $step} {incr bit $step} {
    lappend names ${name}_$bit
  }
  return $names
}
set pinout(south) [concat [bus eth_rx_data 0 15] eth_rx_valid eth_rx_last eth_rx_error eth_rx_clk \
  vdd_south vss_south iovdd_south iovss_south cpri_clk [bus cpri_tx_k 1 0] [bus cpri_tx_data 15 0]]
set pinout(north) [concat [bus ret_data 0 7] ret_valid ret_last vdd_north_0 vss_north_0 \
  test_mode scan_en [bus scan_in 0 3] bist_start core_clk iovdd_north iovss_north \
  rst_n frame_sync [bus status 0 1] vdd_north_1 vss_north_1 [bus scan_out 0 3] vdd_north_2 vss_north_2]
set pinout(east) {vdd_east vss_east iovdd_east iovss_east}
set pinout(west) {vdd_west vss_west iovdd_west iovss_west}
set expected_total 0
foreach side {south north east west} {
  set placed {}
  foreach name $pinout($side) {
    incr expected_total
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} {
      fail "pad u_pad_$name is missing"
      continue
    }
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set distance [dict create south $y north [expr {[um [$die yMax]] - $y}] west $x east [expr {[um [$die xMax]] - $x}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    if {$nearest ne $side} {
      fail "pad u_pad_$name is on the $nearest side, planned $side"
    }
    lappend placed [list $name [expr {$side in {south north} ? $x : $y}]]
  }
  set order {}
  foreach item [lsort -real -index 1 $placed] {
    lappend order [lindex $item 0]
  }
  if {$order ne $pinout($side)} {
    fail "$side pads are out of the pinout's order"
  } else {
    pass "$side pads: [llength $order] in the pinout's order"
  }
}
set pad_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [string match u_pad_* [$inst getName]]} {
    incr pad_count
  }
}
if {$pad_count != 85 || $expected_total != 85} {
  fail "$pad_count pads placed, 85 planned"
}

# macro rows: orientation gives the pin side
proc macro {unit} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${unit}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}
proc pin_side {inst} {
  set box [$inst getBBox]
  set pins_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set pin_box [$iterm getBBox]
      lappend pins_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
  }
  if {[llength $pins_y] == 0} {
    return none
  }
  set mean [expr {[tcl::mathop::+ {*}$pins_y] / double([llength $pins_y])}]
  return [expr {$mean > ([$box yMin] + [$box yMax]) / 2.0 ? "north" : "south"}]
}
# rows inside a macro's keep-out: the floorplan keeps rows 5 um off a macro's pin edges (top and bottom)
# and 3 um off its sides; half a micron is left for the row and site grid
set halo_x 3.0
set halo_y 5.0
proc rows_within {inst distance_x distance_y} {
  set box [$inst getBBox]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin_x [expr {int($distance_x * $units)}]
  set margin_y [expr {int($distance_y * $units)}]
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $margin_x && [$row_box xMin] < [$box xMax] + $margin_x &&
        [$row_box yMax] > [$box yMin] - $margin_y && [$row_box yMin] < [$box yMax] + $margin_y} {
      return 1
    }
  }
  return 0
}
set rows {
  a {u_bank_0 u_bank_1 u_bank_2 u_bank_3} north
  b {u_bank_4 u_bank_5 u_bank_6 u_bank_7} south
  c {u_desc_0 u_desc_1 u_map_ram} south
}
foreach {row units side} $rows {
  set boxes {}
  foreach unit $units {
    set inst [macro $unit]
    if {$inst eq "NULL"} {
      fail "macro of $unit is missing"
      continue
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail "macro of $unit is not fixed ([$inst getPlacementStatus])"
    }
    if {[pin_side $inst] ne $side} {
      fail "macro of $unit has its pins on the [pin_side $inst] side, planned $side"
    }
    if {[rows_within $inst [expr {$halo_x - 0.5}] [expr {$halo_y - 0.5}]]} {
      fail "macro of $unit has standard-cell rows within its halo of $halo_y um above and below and $halo_x um beside"
    }
    lappend boxes [$inst getBBox]
  }
  pass "row $row: [llength $boxes] macros, pins facing $side"
  set row_y($row) $boxes
}

# gaps of at least 60 um between neighbours, each under a soft blockage
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach row {a b c} {
  set sorted [lsort -command {apply {{p q} {expr {[$p xMin] - [$q xMin]}}}} $row_y($row)]
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set left [lindex $sorted [expr {$i - 1}]]
    set right [lindex $sorted $i]
    set gap [um [expr {[$right xMin] - [$left xMax]}]]
    if {$gap < 60} {
      fail "row $row has a gap of $gap um, planned at least 60"
      continue
    }
    # only a narrow gap needs its mouth kept free
    if {$gap > 200} {
      continue
    }
    set covered 0
    foreach box $soft {
      if {[$box xMin] <= [$left xMax] + 1000 && [$box xMax] >= [$right xMin] - 1000} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "row $row's gap at x [um [$left xMax]] um has no soft blockage"
    }
  }
}

# the channel between the pin edges of rows a and b
set a_top 0
foreach box $row_y(a) {
  set a_top [expr {max($a_top, [$box yMax])}]
}
set b_bottom [$die yMax]
foreach box $row_y(b) {
  set b_bottom [expr {min($b_bottom, [$box yMin])}]
}
set channel [um [expr {$b_bottom - $a_top}]]
if {$channel < 200} {
  fail "channel between rows a and b is $channel um, planned at least 200"
} else {
  pass "channel $channel um"
}

# routing layers, from the flow's settings
source flow/settings.tcl
if {$signal_layers ne "Metal1-TopMetal1"} {
  fail "signal layers are $signal_layers, planned Metal1-TopMetal1"
} else {
  pass "signal layers $signal_layers"
}

# utilization of the cell region's free rows
set core [$block getCoreArea]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set region_top [expr {[um [$core yMin]] + floor($cell_region_height / $row_height) * $row_height}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set top [expr {min([um [$box yMax]], $region_top)}]
  if {$top > [um [$box yMin]]} {
    set row_area [expr {$row_area + [um [$box dx]] * ($top - [um [$box yMin]])}]
  }
}
set cell_area 0.0
set above 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[um [[$inst getBBox] yMin]] >= $region_top} {
      incr above
      if {$above <= 5} {
        puts "     above the cell region: [$inst getName] ([$master getName])"
      }
    }
  }
}
# the region is sized for the target on the routed cells, and the clock trees, hold repair, spares and
# routed repair add several points after placement: above the target is a fault here, and so is a gap
# wider than that growth, unless the region already takes the whole core
set utilization [expr {100.0 * $cell_area / $row_area}]
set whole_core [expr {$region_top >= [um [$core yMax]] - $row_height}]
set floor [expr {100.0 * ($target_utilization - $post_placement_growth)}]
if {$utilization > 100.0 * $target_utilization} {
  fail [format "cell region utilization %.1f %%, above the planned %.0f %%" $utilization [expr {100.0 * $target_utilization}]]
} elseif {$utilization < $floor && !$whole_core} {
  fail [format "cell region utilization %.1f %%, below %.0f %% with a region below the core's top" $utilization $floor]
} else {
  pass [format "cell region utilization %.1f %%%s" $utilization [expr {$whole_core ? ", the region takes the whole core" : ""}]]
}
if {$above > 0} {
  fail "$above standard cells lie above the cell region"
}

# scan chains: four, balanced, a lockup latch where the clock changes, reset synchronizers off the chains
proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
if {![file exists $chain_file]} {
  fail "no scan chain list $chain_file"
} else {
  set handle [open $chain_file]
  set lengths {}
  set chain -1
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) flops} $line -> chain scan_input scan_output count]} {
      lappend lengths 0
      set previous_clock ""
      continue
    }
    lassign $line name clock kind
    set inst [find_cell $name]
    if {$inst eq "NULL"} {
      fail "chain $chain names $name, which is not in the design"
      continue
    }
    if {$kind eq "lockup"} {
      set previous_clock lockup
      continue
    }
    lset lengths end [expr {[lindex $lengths end] + 1}]
    regsub {\.stage[12]_q.*$} $name {} owner
    if {$owner ne $name && [find_cell $owner.u_bypass] ne "NULL"} {
      fail "chain $chain holds reset synchronizer flop $name"
    }
    if {$previous_clock ne "" && $previous_clock ne "lockup" && $previous_clock ne $clock} {
      fail "chain $chain changes clock from $previous_clock to $clock at $name without a lockup latch"
    }
    set previous_clock $clock
    set last($chain) $name
  }
  close $handle
  foreach index [array names last] {
    if {[string match *stage1_q* $last($index)]} {
      fail "chain $index ends on synchronizer first stage $last($index)"
    }
  }
  if {[llength $lengths] != 4} {
    fail "[llength $lengths] scan chains, planned 4"
  } elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "scan chains are unbalanced: $lengths"
  } else {
    pass "scan chains of $lengths flops"
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
