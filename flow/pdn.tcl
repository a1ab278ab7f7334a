source [file join [file dirname [info script]] load.tcl]
load_checkpoint floorplan

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring, top metal straps and rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers $core_ring_layers -widths $core_ring_width -spacings $core_ring_spacing \
  -core_offsets $core_ring_offset -starts_with GROUND -connect_to_pads
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_connect -grid core -layers [list $rail_layer TopMetal1]
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# straps across each sram reach its Metal4 supply pins from the TopMetal1 straps
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer TopMetal1]

pdngen

# pdngen joins only the east and west pad rows to the ring, because a TopMetal1 strap from a
# north or south pad would cross the pad's other rail. so each supply pad of those rows gets a
# feed of its own. VDD, the outer ring wire, is fed by TopMetal2 from the pad's TopMetal2 port,
# and VSS by TopMetal1 from the pad's rail, clear of the VDD straps, with vias up to its ring
# wire. with FEED_FINGER_WIDTH set, a feed is drawn as fingers no wider than that, feed_slit_width
# apart, since the kit allows no TopMetal1 or TopMetal2 wider than 30 um both ways without a slit
# (Slt.c.TM1, Slt.c.TM2)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

proc layer_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $boxes
}

proc free_spans {x1 x2 y1 y2 boxes space} {
  set spans [list [list $x1 $x2]]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$by2 <= $y1 - $space || $by1 >= $y2 + $space} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span sx1 sx2
      if {$bx2 + $space <= $sx1 || $bx1 - $space >= $sx2} {
        lappend next $span
        continue
      }
      if {$bx1 - $space > $sx1} {
        lappend next [list $sx1 [expr {$bx1 - $space}]]
      }
      if {$bx2 + $space < $sx2} {
        lappend next [list [expr {$bx2 + $space}] $sx2]
      }
    }
    set spans $next
  }
  return $spans
}

# splits x1..x2 into the fewest fingers of at most feed_finger_width, feed_slit_width apart, on the
# manufacturing grid; the last finger ends at x2. with no finger width set, x1..x2 stays whole
proc finger_spans {x1 x2} {
  if {$::feed_finger_width eq ""} {
    return [list [list $x1 $x2]]
  }
  set grid [$::tech getManufacturingGrid]
  set finger [ord::microns_to_dbu $::feed_finger_width]
  set slit [ord::microns_to_dbu $::feed_slit_width]
  set width [expr {$x2 - $x1}]
  set count [expr {($width + $slit + $finger + $slit - 1) / ($finger + $slit)}]
  if {$count <= 1} {
    return [list [list $x1 $x2]]
  }
  set each [expr {($width - ($count - 1) * $slit) / $count / $grid * $grid}]
  set spans {}
  set x $x1
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {$i == $count - 1 ? $x2 : $x + $each}]
    lappend spans [list $x $end]
    set x [expr {$end + $slit}]
  }
  return $spans
}

proc add_via_array {net_name x1 y1 x2 y2} {
  set pitch [ord::microns_to_dbu $::feed_via_pitch]
  set cut [ord::microns_to_dbu $::feed_via_cut]
  set enclosure [ord::microns_to_dbu $::feed_via_enclosure]
  set cols [expr {($x2 - $x1 - 2 * $enclosure - $cut) / $pitch + 1}]
  set rows [expr {($y2 - $y1 - 2 * $enclosure - $cut) / $pitch + 1}]
  if {$cols < 1 || $rows < 1} {
    return
  }
  set via [odb::dbVia_create $::block feed_via_${cols}x$rows]
  if {$via eq "NULL"} {
    set via [$::block findVia feed_via_${cols}x$rows]
  } else {
    set params [odb::dbViaParams]
    $params setBottomLayer [$::tech findLayer TopMetal1]
    $params setCutLayer [$::tech findLayer TopVia2]
    $params setTopLayer [$::tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    foreach side {XBottom YBottom XTop YTop} {
      $params set${side}Enclosure $enclosure
    }
    $params setNumCutRows $rows
    $params setNumCutCols $cols
    $via setViaGenerateRule [$::tech findViaGenerateRule viaTop2Array]
    $via setViaParams $params
  }
  set grid [$::tech getManufacturingGrid]
  odb::dbSBox_create [odb::dbSWire_create [$::block findNet $net_name] ROUTED] $via \
    [expr {($x1 + $x2) / 2 / $grid * $grid}] [expr {($y1 + $y2) / 2 / $grid * $grid}] STRIPE
}

set space [ord::microns_to_dbu $feed_space]
foreach pad_name [concat $south_pads $north_pads] {
  set pad [$block findInst $pad_name]
  set master [[$pad getMaster] getName]
  if {![dict exists $supply_pad_feeds $master]} {
    continue
  }
  lassign [dict get $supply_pad_feeds $master] pin_name net_name layer_name
  set other_net [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set south [expr {[[$pad getBBox] yMax] <= [$core yMin]}]

  # the pin's shape nearest the core, and the ring wire on that side
  set pin ""
  foreach mpin [[[$pad getMaster] findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set shape [odb::Rect]
      $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      [$pad getTransform] apply $shape
      if {$pin eq "" || ($south ? [$shape yMax] > [$pin yMax] : [$shape yMin] < [$pin yMin])} {
        set pin $shape
      }
    }
  }
  set ring ""
  foreach box [layer_boxes $net_name TopMetal2] {
    lassign $box bx1 by1 bx2 by2 type
    if {$type eq "RING" && $bx1 <= [$pin xMin] && $bx2 >= [$pin xMax] && ($south ? $by2 <= [$core yMin] : $by1 >= [$core yMax])} {
      set ring $box
    }
  }
  if {$ring eq ""} {
    error "no $net_name ring wire beside $pad_name"
  }
  lassign $ring rx1 ry1 rx2 ry2
  set y1 [expr {$south ? [$pin yMin] : $ry1}]
  set y2 [expr {$south ? $ry2 : [$pin yMax]}]

  set layer [$tech findLayer $layer_name]
  set straps [layer_boxes $net_name TopMetal1]
  foreach span [free_spans [$pin xMin] [$pin xMax] $y1 $y2 [layer_boxes $other_net $layer_name] $space] {
    foreach finger [finger_spans {*}$span] {
      lassign $finger x1 x2
      odb::dbSBox_create [odb::dbSWire_create [$block findNet $net_name] ROUTED] $layer $x1 $y1 $x2 $y2 STRIPE
      if {$layer_name ne "TopMetal2"} {
        foreach via_span [free_spans $x1 $x2 $ry1 $ry2 $straps $space] {
          lassign $via_span vx1 vx2
          add_via_array $net_name $vx1 $ry1 $vx2 $ry2
        }
      }
    }
  }
}

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint pdn
