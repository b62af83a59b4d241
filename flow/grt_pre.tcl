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

# Macro placement keeps every M4 edge pin column between two M5 tracks. A
# track through a column draws the router's vias onto the pins, whose M4
# enclosure then reaches the supply rails inside the macro, so such a
# floorplan stops here. Even between tracks the router still left one such
# via, so an M5 obstruction over every column leaves the pins to M4 wires
# from the channel.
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
set on_track {}
dict for {key span} $columns {
  lassign $key name low_x high_x
  foreach x $tracks {
    if {$x > $low_x && $x < $high_x} {
      lappend on_track $name
      break
    }
  }
  odb::dbObstruction_create $block $layer $low_x [lindex $span 0] $high_x [lindex $span 1]
}
if {[llength $on_track] > 0} {
  error "grt_pre.tcl: M5 tracks run through the pin columns of [lsort -unique $on_track]"
}
puts "Route: [dict size $columns] macro pin columns, all between M5 tracks, closed on M5"
