source [file join [file dirname [info script]] .. flow load.tcl]

# the worst read path of the banks, from the macros' B_DOUT pins into the read registers, at the slow corner
set stage [setting READ_PATH_STAGE detail_place]
set placed [expr {$stage in {detail_place sram_registers}}]
load_checkpoint $stage [expr {$placed ? "ideal" : "scenes"}]

# the final stage is read with the routed repair's extraction at the slow corner, or with another, such as
# the sign-off's, given in READ_PATH_SPEF
if {$stage eq "final"} {
  set spef [setting READ_PATH_SPEF $build_dir/eco_slow.spef]
  foreach scene [scene_names] {
    if {[string match *_slow $scene]} {
      read_spef -corner $scene $spef
    }
  }
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set banks {}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {(^|[./])u_bank_\d+[./]u_macro$} [$inst getName]]} {
    lappend banks [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [string match *CLK [[$iterm getMTerm] getName]]} {
      lappend sram_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set read_pins [get_pins -of_objects [get_cells $banks] -filter "direction == output"]
puts "read path: [llength $banks] banks, [llength $read_pins] read data pins"

file mkdir $build_dir/reports
set report $build_dir/reports/read_path_$stage.rpt
set scene [expr {$placed ? "" : "-scenes func_slow"}]

proc read_path {label report} {
  upvar read_pins read_pins scene scene
  puts "read path $label:"
  report_checks -from $read_pins -path_delay max -format end {*}$scene
  set stream [open $report a]
  puts $stream "== $label"
  close $stream
  report_checks -from $read_pins -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    {*}$scene >> $report
}

file delete $report
if {$placed} {
  read_path "$stage, ideal clocks" $report

  # the clock tree stage builds the lead, so it is given here as ideal latency on the sram clock pins
  set_clock_latency -[expr {$sram_clock_lead}] [get_pins $sram_clock_pins]
  read_path "$stage, ideal clocks with the sram clock lead of $sram_clock_lead ns" $report
} else {
  read_path "$stage, propagated clocks, func mode" $report

  # each sram's lead over its read registers and its worst read
  source [file join [file dirname [info script]] .. flow sram_lead.tcl]
  foreach port [sram_read_ports] {
    lassign $port inst clock pins registers
    set arrival [get_property [sta::db_to_sta_pin $clock] arrival_max_rise]
    set side [string index [[$clock getMTerm] getName] 0]
    set path [lindex [find_timing_paths -from [get_pins [$inst getName]/${side}_DOUT*] -path_delay max -scenes func_slow] 0]
    puts [format "read lead %-36s %s lead %.3f ns, read slack %.3f ns" [$inst getName] [[$clock getMTerm] getName] \
      [expr {[mean_arrival_of $registers] - $arrival}] [get_property $path slack]]
  }
}
