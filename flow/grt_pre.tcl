# ============================================================================
# grt_pre.tcl
# Clock layers and wire model ahead of global routing
# ============================================================================

# Clock nets keep to M5 and above, as their estimate assumed.
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

# ============================================================================
# Macro pin columns
# ============================================================================

# Where an M5 track runs through the middle of a macro's M4 edge pins, the
# router drops its vias straight onto them, and their M4 enclosure reaches
# the supply rails just inside the macro. An M5 obstruction over such a pin
# column leaves the pins to M4 wires from the channel, as on the mirrored
# macros, whose pins lie between two M5 tracks.
set block   [ord::get_db_block]
set layer   [[ord::get_db_tech] findLayer M5]
set tracks  [[$block findTrackGrid $layer] getGridX]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set key [list [$inst getName] [$box xMin] [$box xMax]]
    if {![dict exists $columns $key]} {
      dict set columns $key [list [$box yMin] [$box yMax]]
    } else {
      lassign [dict get $columns $key] low high
      dict set columns $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
    }
  }
}
set blocked 0
dict for {key span} $columns {
  lassign $key name low_x high_x
  foreach x $tracks {
    if {$x > $low_x && $x < $high_x} {
      odb::dbObstruction_create $block $layer $low_x [lindex $span 0] $high_x [lindex $span 1]
      incr blocked
      break
    }
  }
}
puts "Route: $blocked macro pin columns closed on M5"
