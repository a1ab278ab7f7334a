source [file join [file dirname [info script]] load.tcl]

set handoff_dir $env(HANDOFF)
set corners $env(HANDOFF_CORNERS)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# names missing from a view, and names that it has beyond the netlist
proc compare_names {view names wanted} {
  set missing [lmap name $wanted {expr {$name ni $names ? $name : [continue]}}]
  set extra [lmap name $names {expr {$name ni $wanted ? $name : [continue]}}]
  if {[llength $missing]} {
    fail "$view lacks [llength $missing]: [join [lrange $missing 0 9]]"
  }
  if {[llength $extra]} {
    fail "$view has [llength $extra] beyond the netlist: [join [lrange $extra 0 9]]"
  }
}

proc same_point {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) < 0.005 && abs([lindex $a 1] - [lindex $b 1]) < 0.005}]
}

# pinout table
set pinout {}
set header {}
foreach line [split [read_text $handoff_dir/pinout.csv] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {$header eq ""} {
    set header [split $line ,]
    continue
  }
  set row {}
  foreach key $header value [split $line ,] {
    dict set row $key $value
  }
  lappend pinout $row
}
set supplies [lsort -unique [lmap row $pinout {expr {[dict get $row type] eq "supply" ? [dict get $row signal] : [continue]}}]]
set signal_rows [lmap row $pinout {expr {[dict get $row type] eq "signal" ? $row : [continue]}}]
puts "handoff: pinout.csv with [llength $pinout] pads, [llength $signal_rows] signal and supplies [join $supplies]"

foreach lef [concat $env(TECH_LEF) $env(CELL_LEF) $env(IO_LEF) $env(BONDPAD_LEF) $env(MACRO_LEFS) $handoff_dir/$top.lef] {
  read_lef $lef
}
read_libraries
foreach corner $corners {
  read_liberty $handoff_dir/${top}_$corner.lib
}
read_verilog $handoff_dir/$top.v
link_design $top

set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set port_direction [dict create]
foreach port [get_ports *] {
  dict set port_direction [get_full_name $port] [get_property $port direction]
}
puts "handoff: netlist $top with [llength $ports] ports"

# netlist pads against the pinout
set pad_count 0
foreach cell [lsort -unique [lmap row $pinout {dict get $row cell}]] {
  incr pad_count [llength [get_cells -quiet -filter "ref_name == $cell" *]]
}
if {$pad_count != [llength $pinout]} {
  fail "$top.v has $pad_count pad cells, the pinout [llength $pinout]"
}
foreach row $pinout {
  set pad [dict get $row pad]
  set cell [get_cells -quiet $pad]
  if {$cell eq ""} {
    fail "$top.v has no pad $pad"
    continue
  }
  if {[get_property $cell ref_name] ne [dict get $row cell]} {
    fail "$top.v: $pad is [get_property $cell ref_name], the pinout gives [dict get $row cell]"
  }
  if {[dict get $row type] eq "signal"} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pad/pad]]
    set signal [dict get $row signal]
    if {$net eq "" || [get_full_name $net] ne $signal} {
      fail "$top.v: $pad/pad is not on $signal"
    } elseif {![dict exists $port_direction $signal] || [dict get $port_direction $signal] ne [dict get $row direction]} {
      fail "$top.v: $signal is no [dict get $row direction] port"
    }
  }
}
compare_names "the pinout's signal pads" [lsort [lmap row $signal_rows {dict get $row signal}]] $ports
puts "handoff: $top.v with $pad_count pads as in the pinout"

# abstract against the ports and the bond pads of the pinout
set abstract [[ord::get_db] findMaster $top]
if {$abstract eq "NULL"} {
  fail "$top.lef holds no macro $top"
} else {
  set pins {}
  set lef_pads 0
  foreach mterm [$abstract getMTerms] {
    set name [$mterm getName]
    set centres {}
    foreach mpin [$mterm getMPins] {
      set box [$mpin getBBox]
      lappend centres [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    incr lef_pads [llength $centres]
    set rows [lmap row $pinout {expr {[dict get $row signal] eq $name ? $row : [continue]}}]
    set wanted [lsort [lmap row $rows {list [dict get $row x_um] [dict get $row y_um]}]]
    set centres [lsort $centres]
    if {[llength $centres] != [llength $wanted]} {
      fail "$top.lef: $name has [llength $centres] pin shapes, the pinout [llength $wanted] bond pads"
    } else {
      foreach centre $centres place $wanted {
        if {![same_point $centre $place]} {
          fail "$top.lef: $name at [join $centre {, }], its bond pad at [join $place {, }]"
        }
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins $name
    set direction [string tolower [$mterm getIoType]]
    if {[dict exists $port_direction $name] && [dict get $port_direction $name] ne $direction} {
      fail "$top.lef: $name is $direction, the port [dict get $port_direction $name]"
    }
  }
  set pins [lsort $pins]
  puts [format "handoff: %s.lef, %.0f x %.0f um, %d signal pins, %d pin shapes on the bond pads" $top \
    [ord::dbu_to_microns [$abstract getWidth]] [ord::dbu_to_microns [$abstract getHeight]] [llength $pins] $lef_pads]
  compare_names $top.lef $pins $ports
  if {$lef_pads != [llength $pinout]} {
    fail "$top.lef has $lef_pads pin shapes for [llength $pinout] pads"
  }
}

# timing models: pins, corner and the size of their delays
set slowest {}
foreach corner $corners {
  set library ${top}_$corner
  set lib_pins [get_lib_pins -quiet $library/$top/*]
  set pins [lsort [lmap pin $lib_pins {get_name $pin}]]
  set text [read_text $handoff_dir/$library.lib]
  set voltage ?
  set temperature ?
  regexp {nom_voltage\s*:\s*([0-9.-]+)} $text match voltage
  regexp {nom_temperature\s*:\s*([0-9.-]+)} $text match temperature
  set delays {}
  foreach {match values} [regexp -all -inline {cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^\}]*?values\s*\(([^)]*)\)} $text] {
    lappend delays {*}[regexp -all -inline {[0-9.]+(?:e[-+]?\d+)?} $values]
  }
  set most [tcl::mathfunc::max 0 {*}$delays]
  set arcs [regexp -all {timing\s*\(\s*\)} $text]
  puts [format "handoff: %s.lib, %s V, %s C, %d pins, %d timing groups, longest delay %.3f ns" \
    $library $voltage $temperature [llength $pins] $arcs $most]
  compare_names $library.lib $pins $ports
  foreach pin $lib_pins {
    set name [get_name $pin]
    if {[dict exists $port_direction $name] && [get_property $pin direction] ne [dict get $port_direction $name]} {
      fail "$library.lib: $name is [get_property $pin direction], the port [dict get $port_direction $name]"
    }
  }
  lappend slowest $corner $most
}

# a corner's model made with another corner's libraries loaded shows their delays, so the slow corner's
# delays must be the longest and the fast corner's the shortest
set order [lmap corner {slow typ fast} {expr {[dict exists $slowest $corner] ? [dict get $slowest $corner] : [continue]}}]
if {$order ne [lsort -real -decreasing $order] || [llength [lsort -unique $order]] != [llength $order]} {
  fail "the longest model delays do not fall from slow to fast: $slowest"
}

# parasitics of each corner
set rc_factors [dict merge {typ 1.0} $rc_corner_factors]
foreach corner $corners {
  set spef $handoff_dir/${top}_$corner.spef
  set stream [open $spef]
  set design ""
  set unit ""
  set spef_ports {}
  set section ""
  while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
    regexp {^\*DESIGN\s+"([^"]+)"} $line match design
    regexp {^\*C_UNIT\s+(\S+)} $line match unit
    regexp {^\*(PORTS|NAME_MAP)} $line match section
    if {$section eq "PORTS" && [regexp {^([^*\s]\S*)\s+[IOB]} $line match port]} {
      lappend spef_ports $port
    }
  }
  close $stream
  set factor [dict get $rc_factors $corner]
  puts "handoff: ${top}_$corner.spef for $design, capacitance unit $unit pF, [llength $spef_ports] ports"
  if {$design ne $top} {
    fail "${top}_$corner.spef is for $design"
  }
  if {$unit eq "" || abs($unit - $factor) > 1e-6} {
    fail "${top}_$corner.spef has the capacitance unit $unit, the corner's factor is $factor"
  }
  compare_names ${top}_$corner.spef [lsort $spef_ports] $ports
  read_spef $spef
}

# nets left unannotated are those without a wire: pad nets, unused SRAM outputs and spare outputs
report_parasitic_annotation

# constraints of each mode
foreach sdc $mode_sdc_files {
  set mode [file rootname [file tail $sdc]]
  set written $handoff_dir/${top}_$mode.sdc
  set text [read_text $written]
  set clocks [lsort [lmap {match name} [regexp -all -inline -line {^create_clock -name (\S+)} $text] {set name}]]
  set propagated [lsort [lmap {match name} [regexp -all -inline -line {^set_propagated_clock \[get_clocks \{(\S+)\}\]} $text] {set name}]]
  if {$clocks eq "" || $clocks ne $propagated} {
    fail "${top}_$mode.sdc: clocks $clocks, propagated $propagated"
  }
  if {[regexp -line {^.*-library .*$} $text line]} {
    fail "${top}_$mode.sdc names a library: $line"
  }
  foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $text] {
    foreach port $name {
      if {$port ni $ports} {
        fail "${top}_$mode.sdc names the port $port, which the netlist lacks"
      }
    }
  }
  set source_cases [lsort [lmap {match value port} [regexp -all -inline -line {^set_case_analysis (\d) \[get_ports \{?(\w+)\}?\]} [read_text $sdc]] {list $port $value}]]
  set written_cases [lsort [lmap {match value port} [regexp -all -inline -line {^set_case_analysis (\d) \[get_ports \{?(\w+)\}?\]} $text] {list $port $value}]]
  if {$source_cases ne $written_cases} {
    fail "${top}_$mode.sdc holds $written_cases, [file tail $sdc] $source_cases"
  }
  read_sdc -mode $mode $written
  puts "handoff: ${top}_$mode.sdc, clocks [join $propagated] propagated, [join [lmap case $written_cases {join $case =}] {, }]"
}

# the power-aware netlist adds the supply ports and nothing else
set cells [llength [get_cells *]]
read_verilog $handoff_dir/${top}_power.v
link_design $top
set extra {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $ports} {
    lappend extra [get_full_name $port]
  }
}
set extra [lsort $extra]
puts "handoff: ${top}_power.v with [llength [get_cells *]] cells and the supply ports [join $extra]"
if {$extra ne $supplies || [llength [get_cells *]] != $cells} {
  fail "${top}_power.v differs from $top.v by more than its supply ports"
}

if {$failures} {
  error "$failures checks of the hand-off views fail"
}
puts "handoff: views read back"
