# ============================================================================
# pins.tcl
# Ports placed by interface prefix on their edges
# ============================================================================

# Each interface goes to one edge, in name order. No pin lies across a macro
# that is flush with that edge, halo included, or near a die corner. Pins
# placed here are fixed, so later pin placement leaves them.

set block  [ord::get_db_block]
set halo   $::env(MACRO_HALO)
set margin $::env(FLOORPLAN_MARGIN)

set die    [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set core   [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# ============================================================================
# Ports by edge
# ============================================================================

# Flash write data sits west of the read data, which goes to the inbound
# staging macros in the north-east corner.
#             edge    layer  patterns, in order along the edge
set edge_table {
  left        M4     {host_* dir_*}
  top         M5     {flash_prog_* flash_rd_* flash_wdata* flash_rdata*}
  right       M4     {dram_cmd_* dram_wdata* rst_dram_n clk_dram dram_rdata*}
  bottom      M5     {clk_core scan_en scan_in* rst_core_n scan_out* ring_in_* rst_ring_n clk_ring ring_out_*}
}

set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set names [lsort -dictionary $names]

set placed {}
foreach {edge layer patterns} $edge_table {
  set ports($edge) {}
  foreach pattern $patterns {
    foreach name $names {
      if {[string match $pattern $name] && ![dict exists $placed $name]} {
        lappend ports($edge) $name
        dict set placed $name $edge
      }
    }
  }
}
foreach name $names {
  if {![dict exists $placed $name]} {
    error "pins.tcl: port $name belongs to no edge"
  }
}

# ============================================================================
# Free stretches of each edge
# ============================================================================

# A macro closes the stretch of an edge along which it lies within one
# channel of that edge.
proc free_spans {begin end blocked} {
  set spans {}
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span low high
    if {$low > $begin} {
      lappend spans [list $begin [expr {min($low, $end)}]]
    }
    set begin [expr {max($begin, $high)}]
  }
  if {$end > $begin} {
    lappend spans [list $begin $end]
  }
  return $spans
}

set corner [expr {2 * $margin}]
foreach edge {left right top bottom} {
  set blocked($edge) {}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
  set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
  set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
  set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
  if {$x0 - $core_x0 < $::env(MACRO_CHANNEL)} {
    lappend blocked(left) [list $y0 $y1]
  }
  if {$core_x1 - $x1 < $::env(MACRO_CHANNEL)} {
    lappend blocked(right) [list $y0 $y1]
  }
  if {$y0 - $core_y0 < $::env(MACRO_CHANNEL)} {
    lappend blocked(bottom) [list $x0 $x1]
  }
  if {$core_y1 - $y1 < $::env(MACRO_CHANNEL)} {
    lappend blocked(top) [list $x0 $x1]
  }
}

# ============================================================================
# Placement
# ============================================================================

foreach {edge layer patterns} $edge_table {
  if {$edge in {left right}} {
    set spans [free_spans $corner [expr {$die_y1 - $corner}] $blocked($edge)]
  } else {
    set spans [free_spans $corner [expr {$die_x1 - $corner}] $blocked($edge)]
  }
  # The mouths of pair channels stay free for the channels' own logic, but
  # on the north edge that logic is the flash data path itself: the page
  # and staging channels take flash pins, which spreads them over the edge.
  if {$edge ne "top"} {
    set wide {}
    foreach span $spans {
      if {[lindex $span 1] - [lindex $span 0] >= 2 * $::env(MACRO_CHANNEL)} {
        lappend wide $span
      }
    }
    set spans $wide
  }
  set length 0.0
  foreach span $spans {
    set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
  }
  set count [llength $ports($edge)]
  set pitch [expr {$length / $count}]

  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set least_pitch [expr {2 * [ord::dbu_to_microns [$tech_layer getPitch]]}]
  if {$pitch < $least_pitch} {
    error [format "pins.tcl: %d ports on the %s edge need %.1f um, %.1f um are free" \
      $count $edge [expr {$count * $least_pitch}] $length]
  }

  # Pin k sits at the middle of its share of the free length.
  set index 0
  foreach name $ports($edge) {
    set along [expr {($index + 0.5) * $pitch}]
    foreach span $spans {
      lassign $span low high
      if {$along <= $high - $low} {
        set position [expr {$low + $along}]
        break
      }
      set along [expr {$along - ($high - $low)}]
    }
    switch $edge {
      left   { set location [list 0.0 $position] }
      right  { set location [list $die_x1 $position] }
      top    { set location [list $position $die_y1] }
      bottom { set location [list $position 0.0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "Pins: %3d on the %-6s edge, %.3f um apart over %.1f um" $count $edge $pitch $length]
}

# ============================================================================
# Spare groups
# ============================================================================

source [file join [file dirname [info script]] spares.tcl]
spare_plan
