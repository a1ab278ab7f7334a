set db [ord::get_db]
set block [ord::get_db_block]

# the tie cell behind a net, through the buffers that synthesis shares it by
proc tie_master {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return $master
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# reset synchronizers stay plain flops, so that a shifted pattern never reaches a reset.
# the first stage is the only flop with D tied high and a live reset, and the second stage follows it
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $scan_masters [[$inst getMaster] getName]]} {
    continue
  }
  if {[tie_master [[$inst findITerm D] getNet]] ne "sg13g2_tiehi" || [tie_master [[$inst findITerm RESET_B] getNet]] ne ""} {
    continue
  }
  lappend kept [$inst getName]
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend kept [[$iterm getInst] getName]
    }
  }
}
if {[llength $kept] == 0 || [llength $kept] % 2} {
  error "found [llength $kept] reset synchronizer flops, expected pairs"
}
puts "reset synchronizer flops kept off the chains: [llength $kept]"
foreach name [lsort $kept] {
  puts "  $name"
}

# swap master by master: the scan flop has two pins more, so each flop is made anew under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {![dict exists $scan_masters $master_name] || $name in $kept} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan flops: $swapped"
