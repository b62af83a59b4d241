# ============================================================================
# layout_image.tcl
# Picture of a routed DEF with its macro groups and pin edges
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]

# ============================================================================
# Picture
# ============================================================================

# A fixed frame around the die, so that pixels map to microns for the
# labels below. The supply straps on M7 to M9 would cover the whole core,
# and fill and tap cells add nothing to read.
set frame      6.0
set resolution 0.2
save_image -resolution $resolution \
  -area [list -$frame -$frame [expr {$die_x + $frame}] [expr {$die_y + $frame}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list {Instances/Physical/Fill cell} false] \
  -display_option {Instances/Physical/Welltap false} \
  $::env(IMAGE_OUT)

# ============================================================================
# Labels
# ============================================================================

proc pixel_x {x} {
  expr {round(($x + $::frame) / $::resolution)}
}
proc pixel_y {y} {
  expr {round(($::die_y + $::frame - $y) / $::resolution)}
}

set groups {
  {u_row*}               {sketch bank, 8 macros}
  {u_flash.u_page_ram*}  {page buffers}
  {u_staging.u_out_ram*} {outbound staging}
  {u_staging.u_in_ram*}  {inbound staging}
}

set labels [open $::env(IMAGE_LABELS) w]
puts $labels "font-size 15 stroke-width 2"
foreach {pattern text} $groups {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {$boxes eq {}} {
    error "layout_image.tcl: no macro matches $pattern"
  }
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach box $boxes {
    set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
    set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
    set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
    set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
  }
  puts $labels "fill none stroke white rectangle [pixel_x $x0],[pixel_y $y1] [pixel_x $x1],[pixel_y $y0]"
  set width [expr {round(9.5 * [string length $text]) + 8}]
  set left [expr {min([pixel_x $x0] + 4, [pixel_x $die_x] - $width)}]
  set top [expr {[pixel_y $y1] + 4}]
  puts $labels "fill black stroke none rectangle $left,$top [expr {$left + $width}],[expr {$top + 20}]"
  puts $labels "fill white stroke none text [expr {$left + 4}],[expr {$top + 15}] '$text'"
}

# Spare groups, one ring a group around the middle of its cells
set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    dict lappend spare_groups $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
dict for {group points} $spare_groups {
  set x 0.0; set y 0.0
  foreach {px py} $points {
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [expr {[llength $points] / 2}]
  set cx [pixel_x [ord::dbu_to_microns [expr {round($x / $count)}]]]
  set cy [pixel_y [ord::dbu_to_microns [expr {round($y / $count)}]]]
  puts $labels "fill none stroke cyan circle $cx,$cy [expr {$cx + 9}],$cy"
}
if {[dict size $spare_groups] > 0} {
  set text "[dict size $spare_groups] spare groups (cyan rings)"
  set width [expr {round(9.5 * [string length $text]) + 8}]
  set x [expr {[pixel_x $die_x] - $width - 20}]
  set y [pixel_y 6]
  puts $labels "fill black stroke none rectangle [expr {$x - 4}],[expr {$y - 15}] [expr {$x + $width - 4}],[expr {$y + 5}]"
  puts $labels "fill cyan stroke none text $x,$y '$text'"
}

# Interfaces by edge, as the pin script places them
set middle_x [pixel_x [expr {$die_x / 2}]]
set middle_y [pixel_y [expr {$die_y / 2}]]
set edges [list \
  [list [expr {$middle_x - 120}] 14 {north: flash (M5)}] \
  [list 40 [expr {[pixel_y 0] + 24}] {south: ring, scan, clocks, resets (M5)}] \
  [list 34 [expr {$middle_y - 60}] {west: host, directory (M4)}] \
  [list [expr {[pixel_x $die_x] - 260}] [pixel_y 42] {east: DRAM, clk_dram (M4)}]]
foreach edge $edges {
  lassign $edge x y text
  set width [expr {round(9.5 * [string length $text]) + 8}]
  puts $labels "fill black stroke none rectangle [expr {$x - 4}],[expr {$y - 15}] [expr {$x + $width - 4}],[expr {$y + 5}]"
  puts $labels "fill yellow stroke none text $x,$y '$text'"
}
close $labels
