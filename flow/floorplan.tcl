# ============================================================================
# floorplan.tcl
# Utilization check of the frozen outline
# ============================================================================

# The outline is fixed by DIE_AREA and CORE_AREA. The netlist must fill that
# core to FLOORPLAN_UTILIZATION percent within one point, and the 3:2 outline
# it would give on its own is printed beside the frozen one.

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

lassign $::env(CORE_AREA) frozen_x0 frozen_y0 frozen_x1 frozen_y1
set frozen_area [expr {($frozen_x1 - $frozen_x0) * ($frozen_y1 - $frozen_y0)}]
set frozen_utilization [expr {100.0 * ($cell_area + $macro_area) / $frozen_area}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: derived core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]
puts [format "Floorplan: frozen core %.3f x %.3f um, die %s" \
  [expr {$frozen_x1 - $frozen_x0}] [expr {$frozen_y1 - $frozen_y0}] [lrange $::env(DIE_AREA) 2 3]]
puts [format "Floorplan: utilization %.2f%% of the frozen core, target %s%% +- 1" \
  $frozen_utilization $::env(FLOORPLAN_UTILIZATION)]
if {abs($frozen_utilization - $::env(FLOORPLAN_UTILIZATION)) > 1.0} {
  error [format "floorplan.tcl: the netlist fills %.2f%% of the frozen core" $frozen_utilization]
}
