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
# goes to the middle of their clock pins, so that its output reaches them
# early enough for the scheduled read offsets; the tree builder then
# balances its registers behind it. Any other gate goes to the middle of
# its registers.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend points [pin_center $iterm]
    }
  }
  set kind macros
  if {![llength $points]} {
    set kind registers
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend points [[$iterm getInst] getLocation]
      }
    }
  }
  if {![llength $points]} {
    continue
  }
  set x [expr {round([tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points])}]
  set y [expr {round([tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  puts [format "Clock: gate %s moved %.1f um to the middle of its %d %s" [$inst getName] \
    [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]] [llength $points] $kind]
}
detailed_placement

# ============================================================================
# Macro clock pins off their nets
# ============================================================================

# The tree builder would put every macro clock pin on a macro tree of its
# own, far from the registers' arrival. The pins leave their nets here and
# are hung on the register trees after the build, at their scheduled offset.
foreach entry $::macro_clock_pins {
  lassign $entry instance pin
  [[$block findInst $instance] findITerm $pin] disconnect
}

set listing [open $::env(RESULTS_DIR)/4_macro_clock_pins.txt w]
foreach entry $::macro_clock_pins {
  puts $listing $entry
}
close $listing
puts "Clock: [llength $::macro_clock_pins] macro clock pins taken off their nets"
