source [file join [file dirname [info script]] .. flow load.tcl]

set stage [setting HOLD_STAGE final]
set parasitics [setting HOLD_PARASITICS [expr {$stage in {eco final} ? "extracted" : "placement"}]]
set routed [expr {$stage in {eco final}}]
if {!(($routed && $parasitics eq "extracted") || ($stage in {cts spares} && $parasitics eq "placement")
      || ($stage eq "spares" && $parasitics eq "global_route"))} {
  puts "FAIL hold classes are read behind the clock tree on placement estimates, on the spares stage with its global\
    routes, or on the routed layout with its extraction, not on $stage with $parasitics parasitics"
  exit 1
}
load_checkpoint $stage scenes

if {$parasitics eq "extracted"} {
  foreach scene [scene_names] {
    foreach corner {slow fast} {
      if {[string match *_$corner $scene]} {
        read_spef -corner $scene $build_dir/eco_$corner.spef
      }
    }
  }
} elseif {$parasitics eq "global_route"} {
  # what the global route stage times before its own repairs
  set_routing_layers -signal $signal_layers
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
# the margin that the stage's repair aimed at
set margin [expr {$routed ? $eco_hold_margin : $hold_margin}]

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# stages whose repairs name hold buffers, in flow order, and the stage whose DEF first holds each buffer
set stage_order {detail_place cts global_route eco}
if {!$routed} {
  set stage_order {detail_place cts}
}
set first_stage {}
foreach repair $stage_order {
  set def $build_dir/$repair.def
  if {![file exists $def]} {
    puts "FAIL no $def to date the hold buffers by"
    exit 1
  }
  set stream [open $def]
  set inside 0
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      set inside [string match COMPONENTS* $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*- (hold\d+) } $line match name] && ![dict exists $first_stage $name]} {
      dict set first_stage $name $repair
    }
  }
  close $stream
}

# hold buffers of the database
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    lappend hold_buffers $inst
  }
}
puts "hold classes: $stage with $parasitics parasitics, [llength $hold_buffers] hold buffers"
if {[llength $hold_buffers] == 0} {
  puts "FAIL no hold buffer in $build_dir/$stage.odb"
  exit 1
}

# every timing end of the design: the inputs of registers, latches and macros, and the output ports
set end_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta::db_to_sta_pin $iterm]
      dict set end_pins [get_full_name $pin] $pin
    }
  }
}
foreach port [all_outputs] {
  dict set end_pins [get_full_name $port] $port
}

# the ends that a buffer feeds, through other hold buffers and any logic between
proc fed_ends {buffer} {
  set ends {}
  set seen {}
  set nets [list [[$buffer findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set ends [get_full_name [get_ports [$bterm getName]]] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        dict set ends [get_full_name [sta::db_to_sta_pin $iterm]] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $ends]
}

set buffer_ends {}
set repaired {}
foreach buffer $hold_buffers {
  set ends [fed_ends $buffer]
  if {[llength $ends] == 0} {
    fail "[$buffer getName] feeds no timing end"
    continue
  }
  dict set buffer_ends [$buffer getName] $ends
  foreach end $ends {
    dict set repaired $end 1
  }
}
puts "hold classes: [dict size $end_pins] timing ends, [dict size $repaired] of them behind hold buffers"

# worst hold path of each end over the modes at the fast corner
set worst {}
foreach scene [scene_names] {
  if {![string match *_fast $scene]} {
    continue
  }
  foreach path [find_timing_paths -to [dict values $end_pins] -path_delay min -scenes $scene -endpoint_path_count 1 \
                  -group_path_count 1000000 -slack_max 1e6] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name slack]} {
      set launch_clock [get_property $path startpoint_clock]
      set capture_clock [get_property $path endpoint_clock]
      dict set worst $name [dict create slack $slack scene $scene pin [get_property $path endpoint] \
        start [get_full_name [get_property $path startpoint]] \
        launch [expr {$launch_clock eq "" ? "" : [get_name $launch_clock]}] \
        capture [expr {$capture_clock eq "" ? "" : [get_name $capture_clock]}]]
    }
  }
}

# clock arrivals of each worst path, from its report: the launch side's network delay comes first and the
# capture side's second. the skew is that which the check sees, capture less launch arrival with the
# derates of the constraints and less the pessimism that their common tree removes
dict for {name path} $worst {
  sta::redirect_string_begin
  report_checks -to [dict get $path pin] -path_delay min -scenes [dict get $path scene] -format full -digits 4
  set text [sta::redirect_string_end]
  set delays [regexp -all -inline -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text]
  set crpr 0.0
  regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text match crpr
  if {[llength $delays] != 4} {
    fail "no clock arrivals in the hold report of $name"
    dict unset worst $name
    continue
  }
  set launch_arrival [lindex $delays 1]
  set capture_arrival [lindex $delays 3]
  dict set worst $name launch_arrival $launch_arrival
  dict set worst $name capture_arrival $capture_arrival
  dict set worst $name crpr $crpr
  dict set worst $name skew [expr {$capture_arrival - $launch_arrival + $crpr}]
}

# unit of an instance: the block below u_core, or the top for pads and flow cells
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
    return [lindex $parts 1]
  }
  return top
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock net at a register's or latch's clock pin: its leaf of the tree
proc leaf_of {inst} {
  foreach pin {CLK GATE_N GATE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# place, unit, kind, pin and clock leaf of a path's start or end, by its pin name
proc place_of {name} {
  if {[string first / $name] < 0} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      return [list "" top port "" ""]
    }
    return [list [centre [$bterm getBBox]] top port "" ""]
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [list [centre [$inst getBBox]] [unit_of [$inst getName]] macro [[$iterm getMTerm] getName] ""]
  }
  return [list [centre [$inst getBBox]] [unit_of [$inst getName]] cell [[$iterm getMTerm] getName] [leaf_of $inst]]
}

# a hop farther than this is across the die, whatever the units
set far_distance 500.0
set classes {
  sram_in "SRAM inputs"
  sram_out "SRAM read data"
  pad "pad paths"
  scan "scan shift"
  crossing "clock crossings"
  across "register to register, across units or die"
  within "register to register, within a unit"
}

set end_class {}
set end_facts {}
dict for {name path} $worst {
  lassign [place_of $name] end_at end_unit end_kind end_pin end_leaf
  lassign [place_of [dict get $path start]] start_at start_unit start_kind start_pin start_leaf
  set distance ""
  if {$start_at ne "" && $end_at ne ""} {
    set distance [um [expr {abs([lindex $start_at 0] - [lindex $end_at 0]) + abs([lindex $start_at 1] - [lindex $end_at 1])}]]
  }
  if {$end_kind eq "macro"} {
    set class sram_in
  } elseif {$start_kind eq "macro"} {
    set class sram_out
  } elseif {$start_kind eq "port" || $end_kind eq "port"} {
    set class pad
  } elseif {$end_pin eq "SCD" || ([string match scan_lockup_* $name] && [string match shift_* [dict get $path scene]])} {
    set class scan
  } elseif {[dict get $path launch] ne [dict get $path capture]} {
    set class crossing
  } elseif {$start_unit ne $end_unit || ($distance ne "" && $distance > $far_distance)} {
    set class across
  } else {
    set class within
  }
  dict set end_class $name $class
  dict set end_facts $name [list end_at $end_at end_unit $end_unit start_unit $start_unit distance $distance \
    start_leaf $start_leaf end_leaf $end_leaf]
}

set untimed {}
foreach end [dict keys $repaired] {
  if {![dict exists $worst $end]} {
    lappend untimed $end
  }
}
if {[llength $untimed]} {
  fail "[llength $untimed] ends behind hold buffers have no hold check at the fast corner, such as [lindex $untimed 0]"
}

# a buffer that feeds ends of several classes counts in the class of the end with the least slack, which
# is the end that the repair worked for
set counts {}
set end_buffers {}

proc tally {key} {
  return [expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}]
}

set buffer_classes {}
foreach buffer $hold_buffers {
  set name [$buffer getName]
  if {![dict exists $buffer_ends $name]} {
    continue
  }
  set chosen ""
  set least ""
  foreach end [dict get $buffer_ends $name] {
    if {[dict exists $worst $end] && ($least eq "" || [dict get $worst $end slack] < $least)} {
      set least [dict get $worst $end slack]
      set chosen $end
    }
  }
  if {$chosen eq ""} {
    continue
  }
  set class [dict get $end_class $chosen]
  set master [$buffer getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[dict exists $first_stage $name]} {
    set repair [dict get $first_stage $name]
  } else {
    set repair unknown
    fail "$name is in none of the stage DEFs"
  }
  dict incr counts "$class buffers"
  dict incr counts "$class $repair"
  dict set counts "$class area" [expr {[tally "$class area"] + $area}]
  dict lappend end_buffers $chosen $repair
  dict set buffer_classes $name [list $class $repair [$master getName] [format %.2f $area] $chosen]
}

proc format_time {value} {
  return [expr {$value eq "" ? "" : [format %.3f $value]}]
}

# every timed end, a line each
set report_dir $build_dir/reports
file mkdir $report_dir
set view [expr {$parasitics eq "global_route" ? "${stage}_global_route" : $stage}]
set table $report_dir/hold_ends_$view.tsv
set stream [open $table w]
puts $stream [join [concat {end class repaired scene slack_ns launch_arrival_ns capture_arrival_ns crpr_ns skew_ns start
  launch capture distance_um start_unit end_unit end_x_um end_y_um start_leaf end_leaf buffers} $stage_order] \t]
dict for {name class} $end_class {
  set facts [dict get $end_facts $name]
  set path [dict get $worst $name]
  set row [list $name $class [dict exists $repaired $name] [dict get $path scene]]
  foreach key {slack launch_arrival capture_arrival crpr skew} {
    lappend row [format_time [dict get $path $key]]
  }
  lappend row [dict get $path start] [dict get $path launch] [dict get $path capture]
  set distance [dict get $facts distance]
  lappend row [expr {$distance eq "" ? "" : [format %.0f $distance]}] [dict get $facts start_unit] [dict get $facts end_unit]
  set end_at [dict get $facts end_at]
  lappend row {*}[expr {$end_at eq "" ? {"" ""} : [lmap value $end_at {format %.0f [um $value]}]}]
  lappend row [dict get $facts start_leaf] [dict get $facts end_leaf]
  set repairs [expr {[dict exists $end_buffers $name] ? [dict get $end_buffers $name] : {}}]
  lappend row [llength $repairs]
  foreach repair $stage_order {
    lappend row [llength [lsearch -all -exact $repairs $repair]]
  }
  puts $stream [join $row \t]
}
close $stream

proc mean {values} {
  if {[llength $values] == 0} {
    return -
  }
  return [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

proc least {values} {
  if {[llength $values] == 0} {
    return -
  }
  return [format %.3f [tcl::mathfunc::min {*}$values]]
}

# every hold buffer, a line each
set stream [open $report_dir/hold_buffers_$view.tsv w]
puts $stream [join {buffer class repair master area_um2 end} \t]
dict for {name facts} $buffer_classes {
  puts $stream [join [concat $name $facts] \t]
}
close $stream

# per class: timed ends and those behind the buffers, buffers by repair, area, and the skew that the
# class sees over all its ends and over the repaired ones
set report $report_dir/hold_classes_$view.rpt
set stream [open $report w]
puts $stream [join [concat {class ends below_margin repaired buffers} $stage_order {area_um2 skew_all_ns
  skew_repaired_ns skew_max_ns slack_min_all_ns slack_min_repaired_ns}] \t]
set total_repaired 0
set total_buffers 0
foreach {class label} $classes {
  set all_skews {}
  set all_slacks {}
  set skews {}
  set slacks {}
  dict for {name chosen} $end_class {
    if {$chosen ne $class} {
      continue
    }
    lappend all_skews [dict get $worst $name skew]
    lappend all_slacks [dict get $worst $name slack]
    if {[dict exists $repaired $name]} {
      lappend skews [dict get $worst $name skew]
      lappend slacks [dict get $worst $name slack]
    }
  }
  set buffers [tally "$class buffers"]
  incr total_repaired [llength $skews]
  incr total_buffers $buffers
  set below 0
  foreach slack $all_slacks {
    if {$slack < $margin} {
      incr below
    }
  }
  set row [list $class [llength $all_skews] $below [llength $skews] $buffers]
  foreach repair $stage_order {
    lappend row [tally "$class $repair"]
  }
  lappend row [format %.0f [tally "$class area"]] [mean $all_skews] [mean $skews]
  set max_skew -
  if {[llength $skews]} {
    set max_skew [format %.3f [tcl::mathfunc::max {*}$skews]]
  }
  lappend row $max_skew [least $all_slacks] [least $slacks]
  puts $stream [join $row \t]
  set by_repair [join [lrange $row 5 [expr {4 + [llength $stage_order]}]] +]
  puts [format "hold classes: %-8s %5d ends, %4d below %.2f ns, %4d repaired, %4d buffers (%s) %6.0f um2,\
    skew all %6s repaired %6s max %6s ns, %s" $class [llength $all_skews] $below $margin [llength $skews] $buffers \
    $by_repair [tally "$class area"] [mean $all_skews] [mean $skews] $max_skew $label]
}
close $stream
puts "hold classes: $total_repaired ends repaired, $total_buffers buffers, by repair at [join $stage_order +]"
puts "hold classes: $report, $table, $report_dir/hold_buffers_$view.tsv"

if {$total_buffers != [dict size $buffer_ends]} {
  fail "the classes hold $total_buffers of [dict size $buffer_ends] buffers"
}
if {$failures} {
  exit 1
}
