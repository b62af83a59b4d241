# ============================================================================
# cts_pre.tcl
# Clock wire model, clock gate places, macro clock pins off
# ============================================================================

# The trees are routed on M5 and above, so their wires are estimated as M5.
set_wire_rc -clock -layer M5

# The tree builder bounds every net of a tree by the clock-path limit of the
# constraints. It builds to 30 ps, which leaves 2 ps of the 32 ps limit to
# the routed wires.
set_max_transition 30 -clock_path [all_clocks]

set block [ord::get_db_block]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Macro clock pins
# ============================================================================

# Pins that a clock reaches, with the net that feeds them
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || [llength [get_property $pin clocks]] == 0} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
  }
}

# ============================================================================
# Clock gates
# ============================================================================

# The placer leaves a gate near its enable logic. A gate that clocks macros
# goes halfway from the middle of their clock pins toward the middle of its
# registers, so that its output reaches the macros early enough for the
# scheduled read offsets while its register tree stays short. Any other
# gate goes to the middle of its registers. The macro gates are locked
# through the tree build, since the tree builder would otherwise move them
# onto their registers, away from the read clocks that must arrive early.
proc middle {points} {
  list [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
       [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}

# A gate whose only loads are macro clock pins is a leaf gate: it stays in
# its macro pin's leaf, beside the pin, and is hung on the tree after the
# build together with the leaf, so it needs no place of its own here.
set ::leaf_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set pins {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    } else {
      incr others
    }
  }
  if {[llength $pins] != 1 || $others} {
    continue
  }
  lassign [pin_center [lindex $pins 0]] x y
  set x [expr {round($x + [ord::microns_to_dbu -4.0])}]
  $inst setLocation $x [expr {round($y)}]
  dict set ::leaf_gates [$net getName] [list [$inst getName] [[[$inst findITerm CLK] getNet] getName]]
  puts [format "Clock: leaf gate %s placed beside %s/%s" [$inst getName] \
    [[[lindex $pins 0] getInst] getName] [[[lindex $pins 0] getMTerm] getName]]
}

set ::macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {[dict exists $::leaf_gates [$net getName]]} {
    continue
  }
  set macro_points {}
  set register_points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_points [pin_center $iterm]
    } else {
      lappend register_points [[$iterm getInst] getLocation]
    }
  }
  if {[llength $macro_points]} {
    lappend ::macro_gates [$inst getName]
    set kind "macros and [llength $register_points] registers"
    lassign [middle $macro_points] x y
    if {[llength $register_points]} {
      lassign [middle $register_points] register_x register_y
      set x [expr {($x + $register_x) / 2.0}]
      set y [expr {($y + $register_y) / 2.0}]
    }
    set count [llength $macro_points]
  } elseif {[llength $register_points]} {
    set kind registers
    lassign [middle $register_points] x y
    set count [llength $register_points]
  } else {
    continue
  }
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  puts [format "Clock: gate %s moved %.1f um to (%.1f, %.1f), between its %d %s" [$inst getName] \
    [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $count $kind]
}
detailed_placement
foreach name $::macro_gates {
  [$block findInst $name] setPlacementStatus LOCKED
}
dict for {gclk entry} $::leaf_gates {
  [$block findInst [lindex $entry 0]] setPlacementStatus LOCKED
}

# ============================================================================
# Macro clock pins off their nets
# ============================================================================

# The tree builder would put every macro clock pin on a macro tree of its
# own, far from the registers' arrival. The pins leave their nets here and
# are hung on the register trees after the build, at their scheduled offset.
# A leaf gate keeps its macro pin and leaves the tree by its own clock pin.
foreach entry $::macro_clock_pins {
  lassign $entry instance pin net
  if {![dict exists $::leaf_gates $net]} {
    [[$block findInst $instance] findITerm $pin] disconnect
  }
}
dict for {gclk entry} $::leaf_gates {
  [[$block findInst [lindex $entry 0]] findITerm CLK] disconnect
}

set listing [open $::env(RESULTS_DIR)/4_macro_clock_pins.txt w]
foreach entry $::macro_clock_pins {
  puts $listing $entry
}
close $listing
puts "Clock: [expr {[llength $::macro_clock_pins] - [dict size $::leaf_gates]}] macro clock pins and\
  [dict size $::leaf_gates] leaf gates taken off their nets"
