source [file join [file dirname [info script]] load.tcl]

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(IO_LEF)
read_lef $env(BONDPAD_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $top
set_thread_count $threads

# a constraint that matches nothing is only a warning of the reader, and an endpoint without
# a constraint goes untimed, so both stop the flow here
tee -variable sdc_messages [list read_sdc $sdc_file]
if {[regexp -nocase {warning} $sdc_messages]} {
  error "the constraints in $sdc_file gave warnings"
}
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "the constraints in $sdc_file leave endpoints unconstrained"
}

# supply nets of cells, macros and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set db [ord::get_db]
set block [ord::get_db_block]

# die and core
set pad_master [$db findMaster sg13g2_IOPadIn]
set bond_master [$db findMaster $bond_pad_master]
set io_offset [expr {$seal_ring_width + [um [$bond_master getHeight]]}]
set core_margin [expr {$io_offset + [um [$pad_master getHeight]] + $core_ring_space}]
foreach lib [$db getLibs] {
  if {[$lib findSite $core_site] ne "NULL"} {
    set site [$lib findSite $core_site]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_area [list \
  [format %.3f [expr {ceil($core_margin / $site_width) * $site_width}]] \
  [format %.3f [expr {ceil($core_margin / $row_height) * $row_height}]] \
  [format %.3f [expr {floor(($die_width - $core_margin) / $site_width) * $site_width}]] \
  [format %.3f [expr {floor(($die_height - $core_margin) / $row_height) * $row_height}]]]
initialize_floorplan -site $core_site -die_area [list 0 0 $die_width $die_height] -core_area $core_area
make_tracks

# every pad instance must appear exactly once in the pad order
set pads [concat $south_pads $east_pads $north_pads $west_pads]
set design_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [regexp {^u_pad_} [$inst getName]]} {
    lappend design_pads [$inst getName]
  }
}
if {[lsort $pads] ne [lsort $design_pads]} {
  error "pad order does not match the netlist's [llength $design_pads] pads"
}

# pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

# a row with less than a site to spare per gap is pad-limited, so its pads abut
# and the spare goes into the gaps beside the supply pads
proc place_pad_row {row_name pads} {
  foreach row [$::block getRows] {
    if {[$row getName] eq $row_name} {
      set box [$row getBBox]
      set site_width [um [[$row getSite] getWidth]]
    }
  }
  set horizontal [expr {[$box dx] > [$box dy]}]
  set start [um [expr {$horizontal ? [$box xMin] : [$box yMin]}]]
  set span [um [expr {$horizontal ? [$box dx] : [$box dy]}]]
  set spare $span
  set supply_gaps {}
  set index 0
  foreach pad $pads {
    set master [[$::block findInst $pad] getMaster]
    set spare [expr {$spare - [um [$master getWidth]]}]
    if {[$master getType] eq "PAD_POWER"} {
      lappend supply_gaps $index [expr {$index + 1}]
    }
    incr index
  }
  if {$spare >= ([llength $pads] + 1) * $site_width || [llength $supply_gaps] == 0} {
    place_pads -row $row_name {*}$pads
    return
  }
  set supply_gaps [lsort -unique -integer $supply_gaps]
  set gap [expr {floor($spare / [llength $supply_gaps] / $site_width) * $site_width}]
  set location $start
  set index 0
  foreach pad $pads {
    if {$index in $supply_gaps} {
      set location [expr {$location + $gap}]
    }
    place_pad -row $row_name -location $location $pad
    set location [expr {$location + [um [[[$::block findInst $pad] getMaster] getWidth]]}]
    incr index
  }
}

place_pad_row IO_SOUTH $south_pads
place_pad_row IO_EAST $east_pads
place_pad_row IO_NORTH $north_pads
place_pad_row IO_WEST $west_pads
place_corners $corner_master
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
global_connect
connect_by_abutment

set bond_x [expr {([um [$pad_master getWidth]] - [um [$bond_master getWidth]]) / 2.0}]
set bond_y [expr {-[um [$bond_master getHeight]]}]
place_bondpad -bond $bond_pad_master -offset [list $bond_x $bond_y] {*}$pads
remove_io_rows

# core in um
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]

proc find_macro {unit} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${unit}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_width {unit} {
  return [um [[[find_macro $unit] getMaster] getWidth]]
}

proc macro_height {unit} {
  return [um [[[find_macro $unit] getMaster] getHeight]]
}

proc grid_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc place_fixed {unit x y orient} {
  set inst [find_macro $unit]
  set x [grid_up $x $::core_x $::site_width]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return [expr {$x + [macro_width $unit]}]
}

# macro rows from south to north, on row boundaries
set row_c_units [dict keys $row_c_macros]
set row_c_height [tcl::mathfunc::max {*}[lmap unit $row_c_units {macro_height $unit}]]
set row_a_height [tcl::mathfunc::max {*}[lmap unit $row_a_macros {macro_height $unit}]]
set row_c_top [grid_up [expr {$core_y + $strip_height + $row_c_height}] $core_y $row_height]
set row_a_y [grid_up [expr {$row_c_top + $back_to_back_gap}] $core_y $row_height]
set row_b_y [grid_up [expr {$row_a_y + $row_a_height + $channel_height}] $core_y $row_height]

# row A mirrored so that its pins face north into the channel
set x [expr {$core_x + $west_margin}]
foreach unit $row_a_macros {
  set macro_x($unit) [grid_up $x $core_x $site_width]
  set row_a_end [place_fixed $unit $x $row_a_y MX]
  set x [expr {$row_a_end + $bank_gap}]
}

set x [expr {$core_x + $west_margin}]
foreach unit $row_b_macros {
  set x [expr {[place_fixed $unit $x $row_b_y R0] + $bank_gap}]
}

# row C tops against row A, pins south to the strip
dict for {unit anchor} $row_c_macros {
  place_fixed $unit $macro_x($anchor) [expr {$row_c_top - [macro_height $unit]}] R0
}

# east region, against the core's east edge with the pin edge level with the channel's top
set y $row_b_y
foreach unit $east_macros {
  place_fixed $unit [expr {$core_x2 - $west_margin - [macro_width $unit]}] $y R0
  set y [grid_up [expr {$y + [macro_height $unit] + $macro_min_gap}] $core_y $row_height]
}

# every macro placed, and its pins on the planned edge
set pin_side [dict create]
foreach unit $row_a_macros {
  dict set pin_side $unit north
}
foreach unit [concat $row_b_macros $row_c_units $east_macros] {
  dict set pin_side $unit south
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}
dict for {unit side} $pin_side {
  set inst [find_macro $unit]
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr count
    }
  }
  set found [expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
  puts [format "macro %-10s %-33s %-3s at %8.2f %8.2f  pins %s" $unit \
    [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $found]
  if {$found ne $side} {
    error "pins of $unit face $found, the plan has them $side"
  }
}

# halos, then soft blockages in the gaps between neighbours of a row
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

proc macro_box {unit} {
  set box [[find_macro $unit] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set gap_count 0
foreach row [list $row_a_macros $row_b_macros $row_c_units $east_macros] {
  set boxes [lsort -real -index 0 [lmap unit $row {macro_box $unit}]]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lassign $left lx1 ly1 lx2 ly2
    lassign $right rx1 ry1 rx2 ry2
    set gap [expr {$rx1 - $lx2}]
    if {$gap < $macro_min_gap} {
      error "gap of $gap um between macros at x = $lx2"
    }
    if {$gap < $narrow_gap} {
      create_blockage -soft -region [list $lx2 [expr {max($ly1, $ry1)}] $rx1 [expr {min($ly2, $ry2)}]]
      incr gap_count
    }
  }
}

# the east region's macros keep the same distance to the bank rows
set east_gap [expr {[lindex [macro_box [lindex $east_macros 0]] 0] - $row_a_end}]
if {$east_gap < $macro_min_gap} {
  error "east region macro $east_gap um from the bank rows"
}

# every macro inside the core, on the manufacturing grid, and clear of every other
set grid [[$db getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$macro getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# decap region above the cell region, unless the cell region takes the whole core
set region_top [cell_region_top]
set row_b_top [tcl::mathfunc::max {*}[lmap unit $row_b_macros {lindex [macro_box $unit] 3}]]
set north_band [expr {$region_top - $row_b_top}]
if {$north_band < $macro_halo_y} {
  error "cell region of $cell_region_height um ends [format %.2f $north_band] um above row B"
}
if {$region_top < $core_y2} {
  create_blockage -region [list $core_x $region_top $core_x2 $core_y2]
}

puts [format "core %.2f x %.2f um, cell region %.2f um high, %.2f um above row B" \
  [expr {$core_x2 - $core_x}] [expr {$core_y2 - $core_y}] [expr {$region_top - $core_y}] $north_band]
puts [format "soft blockages in %d gaps" $gap_count]

# scan flops before the grid, so that utilization counts them
source [file join [file dirname [info script]] scan_replace.tcl]
global_connect
report_utilization

save_checkpoint floorplan
