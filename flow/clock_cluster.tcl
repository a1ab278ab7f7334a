# the registers of one clock kept in a box of rows against the core's south edge, centred under the output
# pads that they drive, so that the clock's tree stays short and its registers arrive together
# an optional fourth value moves the box's centre to that x in um, where a macro stands under the pads' centre
lassign $clock_cluster cluster_clock cluster_width cluster_height cluster_centre
set block [ord::get_db_block]
set cluster_registers [get_cells [all_registers -clock [get_clocks $cluster_clock] -cells]]

# output pads driven by the cluster's registers, through buffers where synthesis left them
set register_names [lmap cell $cluster_registers {[sta::sta_to_db_inst $cell] getName}]
set pad_x {}
foreach pad [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} {
    continue
  }
  set net [[$pad findITerm c2p] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver getName] in $register_names} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  if {$driver ne "" && [$driver getName] in $register_names} {
    set box [$pad getBBox]
    lappend pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength $pad_x] == 0} {
  error "clock cluster: no output pad is driven by a register of $cluster_clock"
}

# the box, on whole rows and sites
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set centre_x [expr {([tcl::mathfunc::min {*}$pad_x] + [tcl::mathfunc::max {*}$pad_x]) / 2}]
if {$cluster_centre ne ""} {
  set centre_x [ord::microns_to_dbu $cluster_centre]
}
set half_width [expr {[ord::microns_to_dbu $cluster_width] / 2}]
set x1 [expr {[$core xMin] + ($centre_x - $half_width - [$core xMin]) / $site_width * $site_width}]
set x2 [expr {$x1 + 2 * $half_width / $site_width * $site_width}]
set y1 [$core yMin]
set y2 [expr {$y1 + round([ord::microns_to_dbu $cluster_height] / double($row_height)) * $row_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      error "clock cluster: the box of $cluster_clock overlaps [$inst getName]"
    }
  }
}

# other cells may share the box
set region [odb::dbRegion_create $block ${cluster_clock}_cluster]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region ${cluster_clock}_cluster]
foreach cell $cluster_registers {
  $group addInst [sta::sta_to_db_inst $cell]
}
puts [format "clock cluster: %d registers of %s in (%.2f, %.2f) to (%.2f, %.2f), under %d output pads" \
  [llength $cluster_registers] $cluster_clock [um $x1] [um $y1] [um $x2] [um $y2] [llength $pad_x]]
