set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
source flow/settings.tcl
read_db $build_dir/$stage.odb
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# the highest layer that signals may use, from the flow's setting
set top_name [lindex [split $signal_layers -] end]
set top_level [[$tech findLayer $top_name] getRoutingLevel]

# every wire and via of every signal and clock net
set nets 0
set shapes 0
set above {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr nets
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer [$decoder getLayer]
    if {$layer eq "NULL"} {
      continue
    }
    incr shapes
    set level [$layer getRoutingLevel]
    if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [[$decoder getVia] getTopLayer] : [[$decoder getTechVia] getTopLayer]}]
      set level [$via getRoutingLevel]
    }
    if {$level > $top_level} {
      lappend above "[$net getName] [$layer getName]"
    }
  }
}

puts [format "signal_layers: %d routed signal and clock nets, %d wire shapes and vias, %d above %s" $nets $shapes [llength $above] $top_name]
if {$nets == 0} {
  puts "FAIL no routed signal net in $stage"
  exit 1
}
if {[llength $above] > 0} {
  puts "FAIL [llength $above] shapes above $top_name, first: [lrange $above 0 4]"
  exit 1
}
puts "signal_layers check: passed"
