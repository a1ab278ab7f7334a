source [file join [file dirname [info script]] load.tcl]

set ir_dir $env(IR_BUILD)
set scale $env(IR_SCALE)
set nets $env(IR_NETS)
# supply of the typical corner, whose Liberty gives the powers
set supply 1.2

read_db $build_dir/final.odb
foreach lib [concat $env(TYP_CELL_LIB) $env(TYP_IO_LIB) $env(TYP_MACRO_LIBS)] {
  read_liberty $lib
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the flow's wire estimates overwrite the layers' resistances in the database, so the kit's sheet and
# via resistances are read back from its technology LEF
set layer ""
set stream [open $env(TECH_LEF)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line match name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line match name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line match ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts "resistance $layer $ohms"
  }
}
close $stream

# powers of the peak span by instance
set stream [open $ir_dir/instances.json]
set peak_power [dict create]
foreach {match name watts} [regexp -all -inline {"name": "([^"]*)",[^\}]*"total": ([-+0-9.eE]+)} [read $stream]] {
  dict set peak_power [string map {\\ {}} $name] $watts
}
close $stream
if {[dict size $peak_power] == 0} {
  error "no instance powers in $ir_dir/instances.json"
}
puts "instance powers: [dict size $peak_power]"

set cases [list peak 1.0 $peak_power scaled $scale $peak_power]

# a power table of the sign-off, a line per instance with the total in the last column
if {$env(IR_COMPARE_POWER) ne ""} {
  set compare_power [dict create]
  set stream [open $env(IR_COMPARE_POWER)]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set compare_power [lindex $fields 0] [lindex $fields end]
  }
  close $stream
  lappend cases compare 1.0 $compare_power
}

# feed points from the sign-off configuration: each must lie on a wire of its net on the layer it names,
# and becomes a pin as wide as that wire, in place of the net's pins on the bond pads
set feeds [dict create]
set stream [open $ir_dir/feeds.txt]
while {[gets $stream line] >= 0} {
  if {[llength $line] == 4} {
    dict lappend feeds [lindex $line 0] [lrange $line 1 3]
  }
}
close $stream

proc feed_wire {net layer_name x y} {
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set width [expr {min([$box getDX], [$box getDY])}]
        if {$best eq "" || $width < $best} {
          set best $width
        }
      }
    }
  }
  return $best
}

set summary [open $ir_dir/cases.txt w]
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    error "no supply net $net_name"
  }
  if {![dict exists $feeds $net_name]} {
    error "no feed points for $net_name in the sign-off configuration"
  }

  set port [$block findBTerm $net_name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach feed [dict get $feeds $net_name] {
    lassign $feed layer_name x_um y_um
    set layer [$tech findLayer $layer_name]
    set x [ord::microns_to_dbu $x_um]
    set y [ord::microns_to_dbu $y_um]
    if {$layer eq "NULL"} {
      error "feed point $net_name $layer_name ($x_um, $y_um): no such layer"
    }
    set width [feed_wire $net $layer_name $x $y]
    if {$width eq ""} {
      error "feed point $net_name $layer_name ($x_um, $y_um) is not on a $net_name wire of that layer"
    }
    set half [expr {$width / 2}]
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $pin setPlacementStatus FIRM
    puts [format "feed %s %s %.2f %.2f, %.2f um square" $net_name $layer_name $x_um $y_um [um $width]]
  }
  set net_volts [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $net_volts

  # the pads draw their current from the pad ring and the IO supply, not through the core grid,
  # so they carry none here
  foreach {case factor powers} $cases {
    set total 0.0
    set missing 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set plain [string map {\\ {}} $name]
      if {[string match PAD* [[$inst getMaster] getType]]} {
        set power 0.0
      } elseif {[dict exists $powers $plain]} {
        set power [expr {$factor * [dict get $powers $plain]}]
      } else {
        set power 0.0
        if {[[$inst getMaster] isCore] || [[$inst getMaster] isBlock]} {
          incr missing
        }
      }
      set_pdnsim_inst_power -inst $name -power $power
      set total [expr {$total + $power}]
    }
    set voltages $ir_dir/${net_name}_$case.voltage.csv
    set start [clock milliseconds]
    analyze_power_grid -net $net_name -voltage_file $voltages
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts [format "solve %s %s: %.3f mW in the core grid, %d cells without a power, %.1f s" \
      $net_name $case [expr {1000.0 * $total}] $missing $seconds]
    puts $summary [list $net_name $case $factor $total $net_volts $supply $voltages]
  }
}
close $summary

# outline for the maps
set outline [open $ir_dir/outline.txt w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $outline [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
puts $outline [list core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $outline [list macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
  }
}
dict for {net_name points} $feeds {
  foreach point $points {
    puts $outline [list feed {*}$point $net_name]
  }
}
close $outline
