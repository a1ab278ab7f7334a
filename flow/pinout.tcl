source [file join [file dirname [info script]] settings.tcl]

set table_file $env(PINOUT)
set spec_file $env(SPECIFICATION)
set run [setting HANDOFF_RUN unknown]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

read_db $build_dir/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

# pad cells and bond pads
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    lappend pads $inst
  } elseif {[$master getType] eq "COVER" && [llength [$master getMTerms]] == 1} {
    lappend bond_pads $inst
  }
}
if {[llength $pads] != [llength $bond_pads]} {
  fail "[llength $pads] pad cells against [llength $bond_pads] bond pads"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# each bond pad lies just outside its own pad cell, so the nearest pad cell is its own
set bond_of [dict create]
foreach bond $bond_pads {
  lassign [centre $bond] x y
  set best ""
  set best_distance 1e9
  foreach pad $pads {
    lassign [centre $pad] px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best $pad
      set best_distance $distance
    }
  }
  set name [$best getName]
  if {[dict exists $bond_of $name]} {
    fail "pad $name has two bond pads, [[dict get $bond_of $name] getName] and [$bond getName]"
  }
  dict set bond_of $name $bond
}

# the IO supply nets are those on the pads' own IO supply pins
set io_power ""
set io_ground ""
foreach pad $pads {
  foreach iterm [$pad getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "iovdd" && [$iterm getNet] ne "NULL"} {
      set io_power [[$iterm getNet] getName]
    } elseif {$pin eq "iovss" && [$iterm getNet] ne "NULL"} {
      set io_ground [[$iterm getNet] getName]
    }
  }
}

# side and place along the side: west to east on the south and north rows, south to north on the east and west rows
set perimeter [expr {2 * ($width + $height)}]
set rows {}
set found [dict create]
foreach pad $pads {
  set name [$pad getName]
  if {![dict exists $bond_of $name]} {
    fail "pad $name has no bond pad"
    continue
  }
  set bond [dict get $bond_of $name]
  lassign [centre $bond] x y
  set edges [list south $y north [expr {$height - $y}] west $x east [expr {$width - $x}]]
  set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  set position [expr {$side in {south north} ? $x : $y}]
  switch $side {
    south {set ring $x}
    east {set ring [expr {$width + $y}]}
    north {set ring [expr {$width + $height + $width - $x}]}
    west {set ring [expr {2 * $width + $height + $height - $y}]}
  }

  set net [[lindex [$bond getITerms] 0] getNet]
  if {$net eq "NULL"} {
    fail "bond pad [$bond getName] of $name is on no net"
    continue
  }
  set signal [$net getName]
  set bterm [$block findBTerm $signal]
  if {$bterm eq "NULL"} {
    fail "pad $name carries $signal, which is no port"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    set kind supply
    set direction [string tolower [$bterm getSigType]]
  } else {
    set kind signal
    set direction [string tolower [$bterm getIoType]]
    set pad_net [[$pad findITerm pad] getNet]
    if {$pad_net eq "NULL" || [$pad_net getName] ne $signal} {
      fail "pad $name is not on the net $signal of its bond pad"
    }
  }
  set cell [[$pad getMaster] getName]
  set wanted [dict get {input PAD_INPUT output PAD_OUTPUT power PAD_POWER ground PAD_POWER} $direction]
  if {[[$pad getMaster] getType] ne $wanted} {
    fail "pad $name ($cell) carries $direction $signal"
  }
  lappend rows [dict create pad $name cell $cell signal $signal direction $direction kind $kind \
    side $side position $position ring $ring x $x y $y]
}

# each IOVDD pad pairs with the nearest IOVSS pad along the ring
proc ring_distance {a b} {
  set distance [expr {abs($a - $b)}]
  return [expr {min($distance, $::perimeter - $distance)}]
}
proc nearest {ring candidates} {
  set best ""
  set best_distance 1e9
  foreach row $candidates {
    set distance [ring_distance $ring [dict get $row ring]]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}
set io_power_pads [lmap row $rows {expr {[dict get $row signal] eq $io_power ? $row : [continue]}}]
set io_ground_pads [lmap row $rows {expr {[dict get $row signal] eq $io_ground ? $row : [continue]}}]
if {[llength $io_power_pads] == 0 || [llength $io_power_pads] != [llength $io_ground_pads]} {
  fail "[llength $io_power_pads] $io_power pads against [llength $io_ground_pads] $io_ground pads"
}
set pairs {}
foreach power $io_power_pads {
  set ground [nearest [dict get $power ring] $io_ground_pads]
  if {[dict get [nearest [dict get $ground ring] $io_power_pads] pad] ne [dict get $power pad]} {
    fail "[dict get $ground pad] lies nearer another $io_power pad than [dict get $power pad]"
  }
  set label [regsub {^u_pad_} [dict get $power pad] {}]/[regsub {^u_pad_} [dict get $ground pad] {}]
  set middle [expr {([dict get $power ring] + [dict get $ground ring]) / 2.0}]
  lappend pairs [dict create ring $middle label $label]
}

# every pad belongs to the IO pair nearest it along the ring, which the rails join all round
set table {}
foreach row $rows {
  dict set row io_pair [dict get [nearest [dict get $row ring] $pairs] label]
  lappend table $row
}

set side_order {south north east west}
set table [lsort -command {apply {{a b} {
  set by_side [expr {[lsearch $::side_order [dict get $a side]] - [lsearch $::side_order [dict get $b side]]}]
  if {$by_side != 0} {
    return $by_side
  }
  return [expr {[dict get $a position] < [dict get $b position] ? -1 : 1}]
}}} $table]

set stream [open $table_file w]
puts $stream "# generated by flow/pinout.tcl (make handoff) at commit $run from $build_dir/final.odb"
puts $stream "side,order,pad,cell,signal,direction,type,x_um,y_um,io_pair"
set side ""
foreach row $table {
  if {[dict get $row side] ne $side} {
    set side [dict get $row side]
    set order 0
  }
  incr order
  puts $stream [join [list $side $order [dict get $row pad] [dict get $row cell] [dict get $row signal] \
    [dict get $row direction] [dict get $row kind] [format %.3f [dict get $row x]] [format %.3f [dict get $row y]] \
    [dict get $row io_pair]] ,]
  dict lappend found $side $row
}
close $stream

set signal_count [llength [lmap row $table {expr {[dict get $row kind] eq "signal" ? 1 : [continue]}}]]
set port_count [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] eq "SIGNAL" ? 1 : [continue]}}]]
puts "pinout: [llength $table] pads, $signal_count signal and [expr {[llength $table] - $signal_count}] supply, $port_count signal ports"
if {$signal_count != $port_count} {
  fail "$signal_count signal pads against $port_count signal ports"
}
foreach side $side_order {
  set count [expr {[dict exists $found $side] ? [llength [dict get $found $side]] : 0}]
  puts "pinout: $side $count pads"
}
puts "pinout: IO pairs [join [lmap pair $pairs {dict get $pair label}] {, }]"

# pinout of the specification: the section titled Pinout, a list-table row for each side (or each pad), names in
# double back quotes, a bus as name[a:b] or ``name[a]`` to ``name[b]``, and a bare number as the side's count
proc expand_names {text} {
  set names {}
  set tokens [regexp -all -inline -indices {``([^`]+)``} $text]
  set previous_end -1
  set previous ""
  foreach {whole inner} $tokens {
    set name [string range $text {*}$inner]
    set between [string range $text [expr {$previous_end + 1}] [expr {[lindex $whole 0] - 1}]]
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name match base from to]} {
      set step [expr {$from <= $to ? 1 : -1}]
      for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } elseif {[regexp {^\s*(to|\.\.)\s*$} $between] && [regexp {^(.*)\[(\d+)\]$} $previous match base from]
        && [regexp {^(.*)\[(\d+)\]$} $name match other to] && $base eq $other} {
      set step [expr {$from <= $to ? 1 : -1}]
      for {set bit [expr {$from + $step}]} {$bit != $to + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $name
    }
    set previous $name
    set previous_end [lindex $whole 1]
  }
  return $names
}

proc spec_pinout {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream

  # heading levels follow the order in which their underlines first appear
  set styles {}
  set headings {}
  for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    set title [string trim [lindex $lines $index]]
    set under [lindex $lines [expr {$index + 1}]]
    if {$title eq "" || [regexp {^\s} [lindex $lines $index]] || [regexp {^([=\-~^"'`#*+:.])\1+\s*$} $title]} {
      continue
    }
    if {[regexp {^([=\-~^"'`#*+:.])\1+\s*$} $under match char] && [string length [string trim $under]] >= [string length $title]} {
      set style $char
      if {$index > 0 && [string trim [lindex $lines [expr {$index - 1}]]] eq [string trim $under]} {
        set style over$char
      }
      if {$style ni $styles} {
        lappend styles $style
      }
      lappend headings [list $index [lsearch $styles $style] $title]
    }
  }
  set start -1
  foreach heading $headings {
    lassign $heading index level title
    if {$start < 0 && [regexp -nocase {pin-?out} $title]} {
      set start [expr {$index + 2}]
      set end [llength $lines]
      set section_level $level
    } elseif {$start >= 0 && $index >= $start && $level <= $section_level} {
      set end $index
      break
    }
  }
  if {$start < 0} {
    error "the specification has no section titled Pinout"
  }

  # list-table rows, header rows left out
  set rows {}
  set skip 0
  set row_indent -1
  set current ""
  foreach line [lrange $lines $start [expr {$end - 1}]] {
    if {[regexp {^\s*\.\. list-table::} $line]} {
      set skip 0
      set row_indent -1
    } elseif {[regexp {^\s*:header-rows:\s*(\d+)} $line match count]} {
      set skip $count
    } elseif {[regexp {^(\s*)\* - ?(.*)$} $line match indent cell]} {
      set row_indent [string length $indent]
      if {$skip > 0} {
        incr skip -1
        set current ""
      } else {
        lappend rows [list $cell]
        set current row
      }
    } elseif {$row_indent >= 0 && [regexp {^(\s*)- ?(.*)$} $line match indent cell] && [string length $indent] == $row_indent + 2} {
      if {$current eq "row"} {
        lset rows end [concat [lindex $rows end] [list $cell]]
      }
    } elseif {$row_indent >= 0 && [string trim $line] ne "" && $current eq "row"} {
      set row [lindex $rows end]
      lset row end "[lindex $row end] [string trim $line]"
      lset rows end $row
    }
  }

  set pinout [dict create]
  foreach row $rows {
    set side ""
    set names {}
    set numbers {}
    foreach cell $row {
      if {$side eq "" && [regexp -nocase {\m(south|north|east|west)\M} $cell match word] && ![regexp {``} $cell]} {
        set side [string tolower $word]
        set reversed [regexp -nocase {east to west|north to south} $cell]
      } elseif {[regexp {^\s*(\d+)\s*$} $cell match number]} {
        lappend numbers $number
      } else {
        lappend names {*}[expand_names $cell]
      }
    }
    if {$side eq "" || [llength $names] == 0} {
      continue
    }
    if {$reversed} {
      set names [lreverse $names]
    }
    dict lappend pinout $side {*}$names
    if {[llength $names] > 1 && [llength $numbers] == 1} {
      dict set counts $side [lindex $numbers 0]
    }
  }
  if {[dict size $pinout] == 0} {
    error "the Pinout section of the specification lists no pads by side"
  }
  if {![info exists counts]} {
    set counts {}
  }
  return [list $pinout $counts]
}

if {[catch {spec_pinout $spec_file} result]} {
  fail "$spec_file: $result"
} else {
  lassign $result spec_pinout spec_counts
  foreach side $side_order {
    set listed [expr {[dict exists $spec_pinout $side] ? [dict get $spec_pinout $side] : {}}]
    set rows [expr {[dict exists $found $side] ? [dict get $found $side] : {}}]
    if {[dict exists $spec_counts $side] && [dict get $spec_counts $side] != [llength $listed]} {
      fail "the specification gives $side a count of [dict get $spec_counts $side] and lists [llength $listed] pads"
    }
    if {[llength $listed] != [llength $rows]} {
      fail "$side: [llength $rows] pads in the database, [llength $listed] in the specification"
    }
    set differences 0
    for {set index 0} {$index < max([llength $listed], [llength $rows])} {incr index} {
      set name [lindex $listed $index]
      set row [lindex $rows $index]
      set here [expr {$row eq "" ? "none" : "[dict get $row pad] ([dict get $row signal])"}]
      if {$row eq "" || $name ni [list [dict get $row signal] [dict get $row pad] [regsub {^u_pad_} [dict get $row pad] {}]]} {
        if {[incr differences] <= 5} {
          fail "$side pad [expr {$index + 1}]: specification [expr {$name eq "" ? "none" : $name}], database $here"
        }
      }
    }
    if {$differences > 5} {
      fail "$side: [expr {$differences - 5}] more pads differ"
    }
  }
  puts "pinout: compared with the pinout of $spec_file, [join [lmap side $side_order {
    expr {[dict exists $spec_pinout $side] ? "$side [llength [dict get $spec_pinout $side]]" : "$side 0"}}] {, }]"
}

if {$failures} {
  error "the pinout fails $failures checks"
}
puts "pinout: $table_file matches the specification"
