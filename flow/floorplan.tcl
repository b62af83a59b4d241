# ============================================================================
# floorplan.tcl
# Die and core from synthesized area at fixed utilization
# ============================================================================

# The die is a 3:2 rectangle. The core holds the synthesized standard cells
# and the macros at FLOORPLAN_UTILIZATION percent, and keeps FLOORPLAN_MARGIN
# to the die edge on every side.

set block [ord::get_db_block]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Row height and site width of the placement site
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# Core height from (W + 2m) = aspect * (H + 2m) and W * H = area
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect      $::env(FLOORPLAN_ASPECT)
set margin      $::env(FLOORPLAN_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

set core_height [expr {((1 - $aspect) * 2 * $margin + sqrt(pow((1 - $aspect) * 2 * $margin, 2) + 4 * $aspect * $core_target)) / (2 * $aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width  [expr {round($core_target / $core_height / $site_width) * $site_width}]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um (%.4f:1)" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Floorplan: utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
