set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
source flow/settings.tcl
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set failures 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# a spare has every input on a tie net and no load on its outputs
proc spare_kind {inst} {
  set master [[$inst getMaster] getName]
  set kind ""
  foreach {pattern name} {sg13g2_nand2_* nand2 sg13g2_nor2_* nor2 sg13g2_inv_* inv sg13g2_mux2_* mux2 sg13g2_dfrbp* flop} {
    if {[string match $pattern $master]} {
      set kind $name
    }
  }
  if {$kind eq ""} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return ""
      }
    } elseif {![tie_net $net]} {
      return ""
    }
  }
  return $kind
}

# an ECO's table of pins and their nets before and after: the spare cells that it names count as used,
# and each must be wired as it says
array set eco_net {}
set eco_cells {}
if {[info exists ::env(ECO_CONNECTIONS)] && $::env(ECO_CONNECTIONS) ne ""} {
  set stream [open $::env(ECO_CONNECTIONS)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line cell pin from net
    if {![string match spare_* $cell]} {
      continue
    }
    set eco_net($cell/$pin) $net
    if {[lsearch -exact $eco_cells $cell] < 0} {
      lappend eco_cells $cell
    }
  }
  close $stream
  if {![llength $eco_cells]} {
    puts "FAIL the ECO table $::env(ECO_CONNECTIONS) names no spare cell"
    incr failures
  }
}

# every cell that the ECO table names is wired exactly as the table says, each of its signal pins
# on the named net and each output net with a load
set used {}
foreach cell $eco_cells {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    puts "FAIL the ECO's spare cell $cell is not in the database"
    incr failures
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    # the database escapes the brackets of bus bits, and the table does not
    set name [expr {$net eq "NULL" ? "" : [string map {\\ ""} [$net getName]]}]
    if {![info exists eco_net($cell/$pin)]} {
      puts "FAIL $cell/$pin is on net '$name', and the ECO table does not name the pin"
      incr failures
    } elseif {$name ne $eco_net($cell/$pin)} {
      puts "FAIL $cell/$pin is on net '$name', the ECO table says $eco_net($cell/$pin)"
      incr failures
    } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      puts "FAIL $cell/$pin drives net $name, which has no load"
      incr failures
    }
  }
  lappend used $inst
}

# spares by tile, counted at each cell's centre
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set region_top [expr {min([$core yMax], [$core yMin] + int(floor($cell_region_height / [um $row_height])) * $row_height)}]
set tile [ord::microns_to_dbu $spare_tile]
set spare_area 0.0
set cell_area 0.0
set spares {}
array set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [area $inst]}]
  set kind [spare_kind $inst]
  if {$kind eq ""} {
    continue
  }
  lappend spares $inst
  set spare_area [expr {$spare_area + [area $inst]}]
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile}]
  incr count($column,$row,$kind)
}

# a cell of a spare group that is neither tied off nor wired by the ECO table
set loose {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  if {[spare_kind $inst] eq "" && [lsearch -exact $eco_cells $name] < 0} {
    lappend loose $name
  }
}
if {[llength $loose]} {
  puts "FAIL [llength $loose] cells of spare groups are neither tied off nor wired by an ECO table, first [lrange $loose 0 4]"
  incr failures
}

# tie cells that feed spares alone count as spare area
set tie_cells {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set spare_only 1
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[spare_kind [$other getInst]] eq ""} {
        set spare_only 0
      }
    }
    if {$spare_only && $driver ne "" && [lsearch -exact $tie_cells $driver] < 0} {
      lappend tie_cells $driver
      set spare_area [expr {$spare_area + [area $driver]}]
    }
  }
}

# every tile of the cell region that holds rows needs a whole group
set group {nand2 2 nor2 2 inv 2 mux2 1 flop 1}
set tiles 0
set missing {}
set eco_tiles {}
for {set y [$core yMin]} {$y < $region_top} {incr y $tile} {
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x $tile} {
    set rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] > $x && [$box xMin] < $x + $tile && [$box yMin] >= $y && [$box yMin] < min($y + $tile, $region_top)} {
        set rows 1
        break
      }
    }
    if {!$rows} {
      continue
    }
    incr tiles
    set column [expr {($x - [$core xMin]) / $tile}]
    set row [expr {($y - [$core yMin]) / $tile}]
    foreach {kind needed} $group {
      if {![info exists count($column,$row,$kind)] || $count($column,$row,$kind) < $needed} {
        set tile_name [format "(%.0f, %.0f)" [um $x] [um $y]]
        set by_eco [lsearch -all -inline -glob $eco_cells spare_${column}_${row}_*]
        if {[llength $by_eco]} {
          lappend eco_tiles "$tile_name, tile $column $row: [join $by_eco {, }]"
        } else {
          lappend missing $tile_name
        }
        break
      }
    }
  }
}

set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spares: %d cells and %d tie cells, %.0f um2, %.2f %% of %.0f um2 of cells" \
  [llength $spares] [llength $tie_cells] $spare_area $share $cell_area]
puts "spares: tiles of $spare_tile um with rows $tiles, with a whole tied-off group [expr {$tiles - [llength $missing] - [llength $eco_tiles]}], without one [llength $missing]"
if {[llength $eco_cells]} {
  puts "spares: cells used by the ECO [llength $used], wired as its table says unless a FAIL line above names them"
  puts "spares: tiles whose group the ECO used [llength $eco_tiles]"
  foreach line $eco_tiles {
    puts "spares: ECO tile $line"
  }
}
if {$tiles == 0} {
  puts "FAIL no tile of the cell region holds rows"
  incr failures
}
if {[llength $missing]} {
  puts "FAIL [llength $missing] of $tiles tiles without a spare group, first at [join [lrange $missing 0 4] ", "]"
  incr failures
}
if {$share >= 100.0 * $spare_area_limit} {
  puts [format "FAIL spares take %.2f %% of the cell area, limit %.1f %%" $share [expr {100.0 * $spare_area_limit}]]
  incr failures
}
if {$failures} {
  exit 1
}
puts "spares check: passed"
