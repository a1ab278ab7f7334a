source [file join [file dirname [info script]] load.tcl]
load_checkpoint detail_place

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# the registers that a net feeds, through the buffers and inverter pairs that repair put on it
proc registers_behind {net inverted} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend registers {*}[registers_behind [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend registers {*}[registers_behind [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D" && !$inverted} {
      lappend registers $iterm
    }
  }
  return $registers
}

# each register fed by an sram's read data, with the pin that feeds it
set moves {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach input [registers_behind [$iterm getNet] 0] {
      lappend moves [list [$input getInst] $macro $iterm $input]
    }
  }
}
if {[llength $moves] == 0} {
  error "no register is fed by an sram output"
}

# each register takes the pin's net itself, and buffers and inverters left without loads go
foreach move $moves {
  lassign $move register macro iterm input
  if {[$input getNet] ne [$iterm getNet]} {
    $input disconnect
    $input connect [$iterm getNet]
  }
}
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      continue
    }
    set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
puts "sram output registers: [llength $moves], buffers and inverters removed before them: $removed"

# the row nearest the pin edge on the pin's side, outside the halo
proc row_beside {macro pin_x side} {
  set box [$macro getBBox]
  set best ""
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > $pin_x || [$row_box xMax] < $pin_x} {
      continue
    }
    if {$side eq "south"} {
      if {[$row_box yMax] > [$box yMin]} {
        continue
      }
      set distance [expr {[$box yMin] - [$row_box yMax]}]
    } else {
      if {[$row_box yMin] < [$box yMax]} {
        continue
      }
      set distance [expr {[$row_box yMin] - [$box yMax]}]
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $row $distance]
    }
  }
  if {$best eq ""} {
    error "no row on the $side side of [$macro getName] at x = [um $pin_x]"
  }
  return [lindex $best 0]
}

foreach move $moves {
  lassign $move register macro iterm input
  set box [$macro getBBox]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set side [expr {[$pin yMax] <= ([$box yMin] + [$box yMax]) / 2 ? "south" : "north"}]
  set row [row_beside $macro $pin_x $side]
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set width [[$register getMaster] getWidth]
  set x [expr {$pin_x - $width / 2}]
  set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
  set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - $width))}]
  $register setOrient [$row getOrient]
  $register setLocation $x [$row_box yMin]
  $register setPlacementStatus PLACED
}

estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement

# how far each register ended from its pin
set farthest 0.0
set total 0.0
foreach move $moves {
  lassign $move register macro iterm input
  set pin [$iterm getBBox]
  set cell [$register getBBox]
  set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$cell xMin] + [$cell xMax]) / 2)
                      + min(abs([$pin yMin] - [$cell yMax]), abs([$pin yMax] - [$cell yMin]))}]
  set total [expr {$total + [um $distance]}]
  set farthest [expr {max($farthest, [um $distance])}]
}
puts [format "sram output registers from their pins: mean %.1f um, farthest %.1f um" \
  [expr {$total / [llength $moves]}] $farthest]

estimate_parasitics -placement
report_utilization
report_wns
report_tns

file mkdir $build_dir/reports
report_checks -path_delay max -format slack_only > $build_dir/reports/sram_registers_setup.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $build_dir/reports/sram_registers_paths.rpt
report_checks -path_delay max -format slack_only

save_checkpoint sram_registers
