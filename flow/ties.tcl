set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set tile_width [ord::microns_to_dbu $tie_tile_width]
set tile_height [ord::microns_to_dbu $tie_tile_height]

# the tied pins behind a net with their value, through the buffers and inverters that synthesis
# and timing-driven placement spread a tie cell with. these go, since each group of pins below gets
# a tie cell of its own
proc tied_pins {net value} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set inverting [string match sg13g2_inv_* $master]
      set output [[$inst findITerm [expr {$inverting ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[tied_pins $output [expr {$inverting ? !$value : $value}]]
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $iterm $x $y $value]
    }
  }
  return $pins
}

set old_ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    lappend old_ties $inst
  }
}
set pins {}
foreach inst $old_ties {
  set high [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi"}]
  set net [[$inst findITerm [expr {$high ? "L_HI" : "L_LO"}]] getNet]
  if {$net ne "NULL"} {
    lappend pins {*}[tied_pins $net $high]
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
}

# one tie cell for every few pins that lie together: pins are binned in tiles, and each run of up to
# tie_fanout pins in a tile shares a cell at their centre. repair_design would otherwise give every
# pin into a macro a tie cell of its own, so the nets are kept as built
set ties 0
foreach value {1 0} {
  set keyed {}
  foreach pin $pins {
    lassign $pin iterm x y pin_value
    if {$pin_value == $value} {
      set row [expr {($y - [$core yMin]) / $tile_height}]
      set column [expr {($x - [$core xMin]) / $tile_width}]
      lappend keyed [list $row $column $x $pin]
    }
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set groups {}
  set group {}
  set tile ""
  foreach entry $keyed {
    if {[lrange $entry 0 1] ne $tile || [llength $group] == $tie_fanout} {
      if {[llength $group]} {
        lappend groups $group
      }
      set group {}
      set tile [lrange $entry 0 1]
    }
    lappend group [lindex $entry 3]
  }
  if {[llength $group]} {
    lappend groups $group
  }

  set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set output_pin [expr {$value ? "L_HI" : "L_LO"}]
  foreach group $groups {
    set tie [odb::dbInst_create $block $master tie_${value}_$ties]
    set net [odb::dbNet_create $block tie_net_${value}_$ties]
    [$tie findITerm $output_pin] connect $net
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign $pin iterm x y
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    set_dont_touch [get_nets [$net getName]]
    incr ties
  }
  puts "pins tied to $value: [llength $keyed]"
}
puts "tie cells: $ties"
