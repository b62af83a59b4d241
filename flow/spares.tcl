# ============================================================================
# spares.tcl
# Spare cell groups planned, created and checked
# ============================================================================

#                  suffix  master
set ::spare_cells {
                   inv0    INVx1_ASAP7_75t_R
                   inv1    INVx1_ASAP7_75t_R
                   buf2    BUFx2_ASAP7_75t_R
                   buf4    BUFx4_ASAP7_75t_R
                   nand0   NAND2x1_ASAP7_75t_R
                   nand1   NAND2x1_ASAP7_75t_R
                   nor0    NOR2x1_ASAP7_75t_R
                   nor1    NOR2x1_ASAP7_75t_R
                   aoi     AOI22x1_ASAP7_75t_R
                   oai     OAI22x1_ASAP7_75t_R
                   xor     XOR2x1_ASAP7_75t_R
                   flop0   SDFHx1_ASAP7_75t_R
                   flop1   SDFHx1_ASAP7_75t_R
                   tiehi   TIEHIx1_ASAP7_75t_R
                   tielo   TIELOx1_ASAP7_75t_R
}

set ::spare_group_count    70
set ::spare_group_limit    71
set ::spare_area_limit     135.0
set ::spare_utilization    {55.0 57.0}
set ::spare_control_units  {u_host u_inflight u_filter u_move u_registers u_ring}

# Grid reach and clock choice, in um
set ::spare_reach_dense    10.0
set ::spare_reach_register 15.0
set ::spare_reach_row      20.0
set ::spare_clock_radius   12.0
set ::spare_clock_share    0.15
set ::spare_displacement   5.0

# ============================================================================
# Geometry
# ============================================================================

proc spare_box_of {inst grow} {
  set box [$inst getBBox]
  list [expr {[ord::dbu_to_microns [$box xMin]] - $grow}] \
       [expr {[ord::dbu_to_microns [$box yMin]] - $grow}] \
       [expr {[ord::dbu_to_microns [$box xMax]] + $grow}] \
       [expr {[ord::dbu_to_microns [$box yMax]] + $grow}]
}

proc spare_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

proc spare_contains {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Group packing in two rows
proc spare_packing {} {
  global spare_cells
  set db [ord::get_db]
  set sized {}
  foreach {suffix master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares.tcl: no master $master_name"
    }
    lappend sized [list $suffix $master_name [ord::dbu_to_microns [$master getWidth]]]
  }
  set used {0.0 0.0}
  set packing {}
  foreach entry [lsort -real -decreasing -index 2 $sized] {
    lassign $entry suffix master_name width
    set row [expr {[lindex $used 1] < [lindex $used 0] ? 1 : 0}]
    lappend packing [list $suffix $master_name $row [lindex $used $row]]
    lset used $row [expr {[lindex $used $row] + $width}]
  }
  list $packing [expr {max([lindex $used 0], [lindex $used 1])}]
}

proc spare_group_area {} {
  global spare_cells
  set area 0.0
  foreach {suffix master_name} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc spare_geometry {} {
  set block [ord::get_db_block]
  set halo    $::env(MACRO_HALO)
  set channel $::env(MACRO_CHANNEL)

  set core [$block getCoreArea]
  set core_box [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
                     [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
  lassign $core_box core_x0 core_y0 core_x1 core_y1

  set first_row [lindex [$block getRows] 0]
  set site [$first_row getSite]
  set row_height [ord::dbu_to_microns [$site getHeight]]
  set site_width [ord::dbu_to_microns [$site getWidth]]
  set row_y0     [ord::dbu_to_microns [lindex [$first_row getOrigin] 1]]
  set row_orient [$first_row getOrient]

  # Macros and halos
  set macros {}
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros [list [$inst getName] [spare_box_of $inst 0.0]]
    lappend blocked [spare_box_of $inst $halo]
  }

  # Facing pair channels
  set channels {}
  foreach left $macros {
    lassign $left left_name left_box
    foreach right $macros {
      lassign $right right_name right_box
      lassign $left_box  lx0 ly0 lx1 ly1
      lassign $right_box rx0 ry0 rx1 ry1
      if {abs($ly0 - $ry0) > 0.01 || abs($ly1 - $ry1) > 0.01 || $rx0 - $lx1 < $channel} {
        continue
      }
      set box [list $lx1 $ly0 $rx0 $ly1]
      set between 0
      foreach other $macros {
        if {[lindex $other 0] ni [list $left_name $right_name] && [spare_overlaps $box [lindex $other 1]]} {
          set between 1
        }
      }
      if {$between} {
        continue
      }
      # A sketch channel runs on through the gap between the tiers, whose
      # rows join the counter loops of both.
      if {[string match u_row* $left_name]} {
        lappend channels [list sketch [list $lx1 [expr {$ly0 - $::env(MACRO_HALO)}] $rx0 [expr {$ly1 + $::env(MACRO_HALO)}]]]
      } elseif {[string match u_staging* $left_name]} {
        lappend channels [list staging $box]
      }
    }
  }

  # Sketch bank and staging column
  set bank {1e9 1e9 -1e9 -1e9}
  set column {1e9 1e9 -1e9 -1e9}
  foreach macro $macros {
    lassign $macro name box
    if {[string match u_row* $name]} {
      set target bank
    } elseif {[string match u_staging* $name]} {
      set target column
    } else {
      continue
    }
    lassign [set $target] x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    set $target [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
  }
  set lowest_top 1e9
  set westmost_pair_x1 1e9
  foreach entry $channels {
    lassign $entry kind box
    if {$kind ne "sketch"} {
      continue
    }
    set lowest_top [expr {min($lowest_top, [lindex $box 3])}]
  }
  foreach macro $macros {
    lassign $macro name box
    if {[string match u_row* $name] && [lindex $box 0] > [lindex $bank 0] + 1.0} {
      set westmost_pair_x1 [expr {min($westmost_pair_x1, [lindex $box 2])}]
    }
  }
  foreach entry $channels {
    lappend blocked [lindex $entry 1]
  }

  # The west strip is one sketch pair wide and the ring side one tier high.
  set regions [dict create \
    west [list $core_x0 [expr {[lindex $bank 3] + $halo}] [expr {$westmost_pair_x1 + $halo}] $core_y1] \
    dram [list [expr {[lindex $column 0] - $halo}] $core_y0 $core_x1 [expr {[lindex $column 1] - $halo}]] \
    ring [list [expr {[lindex $bank 2] + $halo}] $core_y0 [expr {[lindex $column 0] - $halo}] [expr {$lowest_top + $halo}]]]

  dict create core $core_box row_height $row_height site_width $site_width row_y0 $row_y0 \
    row_orient $row_orient blocked $blocked channels $channels regions $regions
}

proc spare_snap_x {geometry x} {
  set site [dict get $geometry site_width]
  set x0 [lindex [dict get $geometry core] 0]
  expr {$x0 + round(($x - $x0) / $site) * $site}
}

proc spare_snap_y {geometry y} {
  set row [dict get $geometry row_height]
  set y0 [dict get $geometry row_y0]
  expr {$y0 + round(($y - $y0) / $row) * $row}
}

# Group footprint clear of macros, halos and channels
proc spare_fits {geometry width x y} {
  set footprint [list $x $y [expr {$x + $width}] [expr {$y + 2 * [dict get $geometry row_height]}]]
  lassign [dict get $geometry core] x0 y0 x1 y1
  lassign $footprint fx0 fy0 fx1 fy1
  if {$fx0 < $x0 - 1e-6 || $fy0 < $y0 - 1e-6 || $fx1 > $x1 + 1e-6 || $fy1 > $y1 + 1e-6} {
    return 0
  }
  foreach box [dict get $geometry blocked] {
    if {[spare_overlaps $footprint $box]} {
      return 0
    }
  }
  return 1
}

proc spare_free {geometry x y} {
  if {![spare_contains [dict get $geometry core] $x $y]} {
    return 0
  }
  foreach box [dict get $geometry blocked] {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Fitting points about 2 um apart
proc spare_candidates {geometry width} {
  lassign [dict get $geometry core] x0 y0 x1 y1
  set row  [dict get $geometry row_height]
  set step_x [expr {40 * [dict get $geometry site_width]}]
  set step_y [expr {4 * $row}]
  set row_y0 [dict get $geometry row_y0]
  array unset ::spare_fit
  set points {}
  for {set j 0} {$row_y0 + $j * $step_y + 2 * $row <= $y1 + 1e-6} {incr j} {
    set y [expr {$row_y0 + $j * $step_y}]
    for {set i 0} {$x0 + $i * $step_x + $width <= $x1 + 1e-6} {incr i} {
      set x [expr {$x0 + $i * $step_x}]
      if {[spare_fits $geometry $width $x $y]} {
        lappend points [list $x $y]
        set ::spare_fit($i,$j) 1
      }
    }
  }
  return $points
}

# Fitting point within a radius
proc spare_reachable {geometry width x y radius} {
  lassign [dict get $geometry core] x0
  set row  [dict get $geometry row_height]
  set step_x [expr {40 * [dict get $geometry site_width]}]
  set step_y [expr {4 * $row}]
  set i0 [expr {int(floor(($x - $width / 2 - $x0) / $step_x))}]
  set j0 [expr {int(floor(($y - $row - [dict get $geometry row_y0]) / $step_y))}]
  set di [expr {int(ceil($radius / $step_x))}]
  set dj [expr {int(ceil($radius / $step_y))}]
  for {set i [expr {$i0 - $di}]} {$i <= $i0 + $di + 1} {incr i} {
    for {set j [expr {$j0 - $dj}]} {$j <= $j0 + $dj + 1} {incr j} {
      if {[info exists ::spare_fit($i,$j)]} {
        set cx [expr {$x0 + $i * $step_x + $width / 2}]
        set cy [expr {[dict get $geometry row_y0] + $j * $step_y + $row}]
        if {hypot($cx - $x, $cy - $y) <= $radius} {
          return 1
        }
      }
    }
  }
  return 0
}

# Staging channel ends
proc spare_staging_ends {geometry width} {
  set row [dict get $geometry row_height]
  set ends {}
  foreach entry [dict get $geometry channels] {
    lassign $entry kind box
    if {$kind ne "staging"} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set x [spare_snap_x $geometry [expr {($x0 + $x1 - $width) / 2}]]
    set south_y [expr {[dict get $geometry row_y0] + floor(($y0 - 2 * $row - [dict get $geometry row_y0]) / $row + 1e-6) * $row}]
    set north_y [expr {[dict get $geometry row_y0] + ceil(($y1 - [dict get $geometry row_y0]) / $row - 1e-6) * $row}]
    foreach y [list $south_y $north_y] side {south north} {
      if {[spare_fits $geometry $width $x $y]} {
        lappend ends [list $x $y]
      } else {
        puts [format "Spares: the %s end of the staging channel at x %.1f um has no rows" $side $x]
      }
    }
  }

  # The ends that face each other across the gap between the two pairs
  # become one group, which serves both channels.
  set merged {}
  foreach end [lsort -real -index 1 $ends] {
    lassign $end x y
    lassign [lindex $merged end] last_x last_y
    if {[llength $merged] > 0 && abs($last_x - $x) < 1.0 && $y - $last_y < 10.0} {
      set middle [spare_snap_y $geometry [expr {($last_y + $y) / 2}]]
      if {[spare_fits $geometry $width $x $middle]} {
        lset merged end [list $x $middle]
        continue
      }
    }
    lappend merged $end
  }
  set ends $merged
  return $ends
}

# ============================================================================
# Grid choice
# ============================================================================

# Each group goes next to the demand point {x y reach} that is worst served
# for its reach. The groups then move toward the middle of the points they
# serve for a few passes, and the best set is kept. Fixed points stay.
proc spare_grid {candidates demand fixed count width row_height} {
  set half_width [expr {$width / 2}]
  set half_height $row_height
  set groups $fixed
  set worst {}
  foreach point $demand {
    lappend worst 1e9
  }
  foreach group $groups {
    set worst [spare_update $demand $worst $group $half_width $half_height]
  }
  while {[llength $groups] < $count} {
    set index [lsearch -exact -real $worst [tcl::mathfunc::max {*}$worst]]
    lassign [lindex $demand $index] x y
    set group [spare_nearest $candidates [expr {$x - $half_width}] [expr {$y - $half_height}] $groups]
    lappend groups $group
    set worst [spare_update $demand $worst $group $half_width $half_height]
  }

  set best $groups
  set best_score [spare_score $demand $groups $half_width $half_height]
  set fixed_count [llength $fixed]
  for {set pass 0} {$pass < 6} {incr pass} {
    set served [spare_assign $demand $groups $half_width $half_height]
    set moved [lrange $groups 0 [expr {$fixed_count - 1}]]
    for {set index $fixed_count} {$index < [llength $groups]} {incr index} {
      set points [lindex $served $index]
      if {[llength $points] == 0} {
        lappend moved [lindex $groups $index]
        continue
      }
      set xs [lsort -real [lsearch -all -inline -index 0 -subindices $points *]]
      set ys [lsort -real [lsearch -all -inline -index 1 -subindices $points *]]
      set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2 - $half_width}]
      set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2 - $half_height}]
      lappend moved [spare_nearest $candidates $x $y $moved]
    }
    set groups $moved
    set score [spare_score $demand $groups $half_width $half_height]
    if {$score < $best_score} {
      set best $groups
      set best_score $score
    }
  }
  return $best
}

# Demand ratios after one more group
proc spare_update {demand worst group half_width half_height} {
  lassign $group gx gy
  set cx [expr {$gx + $half_width}]
  set cy [expr {$gy + $half_height}]
  set index 0
  foreach point $demand {
    lassign $point x y reach
    set ratio [expr {hypot($x - $cx, $y - $cy) / $reach}]
    if {$ratio < [lindex $worst $index]} {
      lset worst $index $ratio
    }
    incr index
  }
  return $worst
}

proc spare_nearest {candidates x y taken} {
  set best ""
  set best_distance 1e9
  foreach point $candidates {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance && $point ni $taken} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Demand points by nearest group
proc spare_assign {demand groups half_width half_height} {
  foreach point $demand {
    lassign $point x y reach
    set best 0
    set best_distance 1e9
    set index 0
    foreach group $groups {
      lassign $group gx gy
      set distance [expr {hypot($x - $gx - $half_width, $y - $gy - $half_height)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend served($best) $point
  }
  set lists {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lappend lists [expr {[info exists served($index)] ? $served($index) : {}}]
  }
  return $lists
}

# Worst and mean ratio as one score
proc spare_score {demand groups half_width half_height} {
  set worst 0.0
  set total 0.0
  foreach point $demand {
    lassign $point x y reach
    set best 1e9
    foreach group $groups {
      lassign $group gx gy
      set best [expr {min($best, hypot($x - $gx - $half_width, $y - $gy - $half_height))}]
    }
    set worst [expr {max($worst, $best / $reach)}]
    set total [expr {$total + $best / $reach}]
  }
  expr {$worst + 1e-3 * $total / max(1, [llength $demand])}
}

# Distance to the nearest group
proc spare_distance {x y groups half_width half_height} {
  set best 1e9
  foreach group $groups {
    lassign $group gx gy
    set best [expr {min($best, hypot($x - $gx - $half_width, $y - $gy - $half_height))}]
  }
  return $best
}

# Floorplan strip of a point
proc spare_strip {geometry x y} {
  dict for {name box} [dict get $geometry regions] {
    if {[spare_contains $box $x $y]} {
      return $name
    }
  }
  return core
}

# ============================================================================
# Plan at the floorplan
# ============================================================================

proc spare_plan {} {
  global spare_group_count spare_group_limit spare_area_limit spare_utilization
  global spare_reach_dense spare_reach_row
  set block [ord::get_db_block]
  set db [ord::get_db]

  set geometry [spare_geometry]
  lassign [spare_packing] packing width
  set row_height [dict get $geometry row_height]
  set candidates [spare_candidates $geometry $width]
  set ends [spare_staging_ends $geometry $width]

  # Row samples about 4 um apart
  lassign [dict get $geometry core] x0 y0 x1 y1
  set step [expr {16 * $row_height}]
  set demand {}
  for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
      if {![spare_free $geometry $x $y] || ![spare_reachable $geometry $width $x $y 4.0]} {
        continue
      }
      set reach [expr {[spare_strip $geometry $x $y] in {west ring} ? $spare_reach_dense : $spare_reach_row * 0.75}]
      lappend demand [list $x $y $reach]
    }
  }

  set groups [spare_grid $candidates $demand $ends $spare_group_count $width $row_height]
  set half_width [expr {$width / 2}]

  set worst 0.0
  foreach point $demand {
    lassign $point x y
    set worst [expr {max($worst, [spare_distance $x $y $groups $half_width $row_height])}]
  }

  # Utilization as the floorplan check takes it, on the synthesized
  # netlist. Scan flops count at the size of the plain flop that synthesis
  # gave, because the swap after the floorplan is not part of that figure.
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^SDFHx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
      set plain [$db findMaster DFFHQNx${drive}_ASAP7_75t_${flavor}]
      if {$plain ne "NULL"} {
        set master $plain
      }
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set count [llength $groups]
  set group_area [spare_group_area]
  set spare_area [expr {$count * $group_area}]
  set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]

  set counts {}
  foreach group $groups {
    lassign $group x y
    dict incr counts [spare_region $geometry $x $y $width $ends $group]
  }

  puts [format "Spares: %d groups of %d cells, %.3f um2 each, %.1f um2 in all" \
    $count [expr {[llength $packing]}] $group_area $spare_area]
  puts [format "Spares: group footprint %.3f x %.3f um, %d fitting points" $width [expr {2 * $row_height}] [llength $candidates]]
  puts "Spares: planned by region [lsort -stride 2 $counts]"
  puts [format "Spares: worst row point %.1f um from a group" $worst]
  puts [format "Spares: utilization %.2f%% with spares (cells %.1f, spares %.1f, macros %.1f um2)" \
    $utilization $cell_area $spare_area $macro_area]

  if {$count > $spare_group_limit || $spare_area > $spare_area_limit} {
    error [format "spares.tcl: %d groups take %.1f um2, over %d groups or %.1f um2" \
      $count $spare_area $spare_group_limit $spare_area_limit]
  }
  lassign $spare_utilization low high
  if {$utilization < $low || $utilization > $high} {
    error [format "spares.tcl: utilization %.2f%% with spares lies outside %s to %s%%" $utilization $low $high]
  }

  set file [open $::env(RESULTS_DIR)/spare_plan.txt w]
  puts $file "# Spare group plan, generated by flow/spares.tcl at the floorplan"
  puts $file "# group  x_um  y_um  area_um2  region (lower-left grid point)"
  set index 0
  foreach group [lsort -real -index 0 [lsort -real -index 1 $groups]] {
    lassign $group x y
    puts $file [format "spare_g%02d  %8.3f  %8.3f  %6.3f  %s" $index $x $y $group_area \
      [spare_region $geometry $x $y $width $ends $group]]
    incr index
  }
  close $file
}

proc spare_region {geometry x y width ends group} {
  if {$group in $ends} {
    set lowest [tcl::mathfunc::min {*}[lsearch -all -inline -index 1 -subindices $ends *]]
    return [expr {$y == $lowest ? "staging_south" : "staging_north"}]
  }
  spare_strip $geometry [expr {$x + $width / 2}] $y
}

# ============================================================================
# Creation after global placement
# ============================================================================

proc spare_clock_of {net cache_name} {
  upvar #0 $cache_name cache
  set start [$net getName]
  if {[info exists cache($start)]} {
    return $cache($start)
  }
  set clock ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set clock $port
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master_name] || [string match CKINV* $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set cache($start) $clock
  return $clock
}

proc spare_create {} {
  global spare_cells spare_control_units spare_clock_radius spare_clock_share
  global spare_reach_dense spare_reach_register spare_reach_row
  set block [ord::get_db_block]
  set db [ord::get_db]

  set geometry [spare_geometry]
  lassign [spare_packing] packing width
  set row_height [dict get $geometry row_height]
  set half_width [expr {$width / 2}]

  # Group count from the plan
  set planned {}
  set file [open $::env(RESULTS_DIR)/spare_plan.txt]
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name x y area region
    lappend planned [list $x $y $region]
  }
  close $file
  set count [llength $planned]
  set candidates [spare_candidates $geometry $width]
  set ends [spare_staging_ends $geometry $width]

  # Registers by clock and unit
  array unset ::spare_clock_cache
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![regexp {^(DFF|SDF)} [$master getName]]} {
      continue
    }
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    set clock [spare_clock_of $clock_net ::spare_clock_cache]
    set box [$inst getBBox]
    set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
    set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
    regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> unit
    if {![info exists unit]} {
      set unit ""
    }
    lappend registers [list $x $y $clock $unit [$inst getName]]
    unset unit
  }

  # Demand points
  set demand {}
  foreach register $registers {
    lassign $register x y clock unit
    if {![spare_free $geometry $x $y] || ![spare_reachable $geometry $width $x $y 4.0]} {
      continue
    }
    set reach [expr {$unit in $spare_control_units ? $spare_reach_dense : $spare_reach_register}]
    lappend demand [list $x $y $reach]
  }
  lassign [dict get $geometry core] x0 y0 x1 y1
  set step [expr {16 * $row_height}]
  for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
      if {[spare_free $geometry $x $y] && [spare_reachable $geometry $width $x $y 4.0]} {
        lappend demand [list $x $y $spare_reach_row]
      }
    }
  }

  set groups [spare_grid $candidates $demand $ends $count $width $row_height]
  set groups [lsort -real -index 0 [lsort -real -index 1 $groups]]

  # Worst control register
  set worst 0.0
  set worst_name ""
  set enclosed 0
  set enclosed_worst 0.0
  foreach register $registers {
    lassign $register x y clock unit name
    if {$unit ni $spare_control_units} {
      continue
    }
    if {![spare_free $geometry $x $y]} {
      incr enclosed
      set enclosed_worst [expr {max($enclosed_worst, [spare_distance $x $y $groups $half_width $row_height])}]
      continue
    }
    set distance [spare_distance $x $y $groups $half_width $row_height]
    if {$distance > $worst} {
      set worst $distance
      set worst_name $name
    }
  }

  # Clock and region of each group
  set table {}
  foreach group $groups {
    lassign $group gx gy
    set cx [expr {$gx + $half_width}]
    set cy [expr {$gy + $row_height}]
    set clocks {}
    set units {}
    set nearest 1e9
    set nearest_clock clk_core
    foreach register $registers {
      lassign $register x y clock unit
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $nearest && $clock ne ""} {
        set nearest $distance
        set nearest_clock $clock
      }
      if {$distance <= $spare_clock_radius} {
        if {$clock ne ""} {
          dict incr clocks $clock
        }
        dict incr units $unit
      }
    }
    # clk_core registers far outnumber the others almost everywhere, so
    # clk_dram or clk_ring takes the group from 15% of the sinks around it.
    set clock clk_core
    set total [tcl::mathop::+ 0 {*}[dict values $clocks]]
    if {$total == 0} {
      set clock $nearest_clock
    } else {
      foreach domain {clk_dram clk_ring} {
        if {[dict exists $clocks $domain] && [dict get $clocks $domain] >= $spare_clock_share * $total} {
          set clock $domain
        }
      }
    }
    set unit ""
    if {[dict size $units] > 0} {
      set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
    }

    if {$group in $ends} {
      set region [spare_region $geometry $gx $gy $width $ends $group]
      set flop_clocks {clk_core clk_dram}
    } else {
      switch -- $clock {
        clk_ring { set region ring }
        clk_dram { set region dram }
        default {
          switch -- $unit {
            u_filter    { set region filter }
            u_move      { set region move }
            u_registers { set region registers }
            default     { set region [spare_strip $geometry $cx $cy] }
          }
          if {$region in {ring dram}} {
            set region core
          }
          set clock clk_core
        }
      }
      set flop_clocks [list $clock $clock]
    }
    lappend table [list $gx $gy $region {*}$flop_clocks]
  }

  # Cells, tie nets and pins
  set row_orient [dict get $geometry row_orient]
  set index 0
  foreach entry $table {
    lassign $entry gx gy region clock0 clock1
    set prefix [format spare_g%02d $index]
    set low  [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    foreach {suffix master_name row offset} [concat {*}$packing] {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$suffix]
      set x [expr {$gx + $offset}]
      set y [expr {$gy + $row * $row_height}]
      set row_index [expr {round(($y - [dict get $geometry row_y0]) / $row_height)}]
      set orient [expr {$row_index % 2 == 0 ? $row_orient : ($row_orient eq "R0" ? "MX" : "R0")}]
      $inst setOrient $orient
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$mterm getName]
        if {$suffix eq "tielo"} {
          $iterm connect $low
        } elseif {$suffix eq "tiehi"} {
          $iterm connect $high
        } elseif {$pin eq "CLK"} {
          set clock [expr {$suffix eq "flop0" ? $clock0 : $clock1}]
          $iterm connect [[$block findBTerm $clock] getNet]
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {![string match flop* $suffix]} {
        $inst setDoNotTouch 1
      }
    }
    $low  setDoNotTouch 1
    $high setDoNotTouch 1
    incr index
  }
  global_connect

  # Report
  set moved 0.0
  foreach group $groups {
    lassign $group gx gy
    set nearest 1e9
    foreach plan $planned {
      set nearest [expr {min($nearest, hypot($gx - [lindex $plan 0], $gy - [lindex $plan 1]))}]
    }
    set moved [expr {max($moved, $nearest)}]
  }
  set counts {}
  set clock_counts {}
  set file [open $::env(RESULTS_DIR)/spare_groups.txt w]
  puts $file "# Spare groups as created, generated by flow/spares.tcl after global placement"
  puts $file "# group  x_um  y_um  region  flop0_clock  flop1_clock (lower-left grid point)"
  set index 0
  foreach entry $table {
    lassign $entry gx gy region clock0 clock1
    puts $file [format "spare_g%02d  %8.3f  %8.3f  %-13s  %-8s  %s" $index $gx $gy $region $clock0 $clock1]
    dict incr counts $region
    dict incr clock_counts $clock0
    dict incr clock_counts $clock1
    incr index
  }
  close $file

  puts [format "Spares: %d groups created, %d cells, %.1f um2" $count [expr {$count * [llength $packing]}] \
    [expr {$count * [spare_group_area]}]]
  puts "Spares: by region [lsort -stride 2 $counts]"
  puts "Spares: flops by clock [lsort -stride 2 $clock_counts]"
  puts [format "Spares: worst control register %.1f um from a group (%s)" $worst $worst_name]
  puts [format "Spares: %d control registers in closed channels, up to %.1f um from a group" $enclosed $enclosed_worst]
  puts [format "Spares: every group within %.1f um of a planned point" $moved]
}

# ============================================================================
# Check on the legalized design
# ============================================================================

proc spare_check {} {
  global spare_displacement
  set block [ord::get_db_block]
  set geometry [spare_geometry]
  lassign [spare_packing] packing width
  set row_height [dict get $geometry row_height]

  set file [open $::env(RESULTS_DIR)/spare_groups.txt]
  set groups {}
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 6} {
      error "spares.tcl: unreadable group line '$line'"
    }
    lappend groups $line
  }
  close $file
  if {[llength $groups] == 0} {
    error "spares.tcl: spare_groups.txt lists no group"
  }

  set faults {}
  set worst 0.0
  set worst_name ""
  set cells 0
  foreach group $groups {
    lassign $group name gx gy region clock0 clock1
    foreach {suffix master_name row offset} [concat {*}$packing] {
      set inst [$block findInst ${name}_$suffix]
      if {$inst eq "NULL"} {
        lappend faults "${name}_$suffix is missing"
        continue
      }
      incr cells
      if {[[$inst getMaster] getName] ne $master_name} {
        lappend faults "${name}_$suffix is [[$inst getMaster] getName], not $master_name"
      }
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
        lappend faults "${name}_$suffix is not placed"
        continue
      }
      set box [$inst getBBox]
      set distance [expr {hypot([ord::dbu_to_microns [$box xMin]] - $gx - $offset, \
                                [ord::dbu_to_microns [$box yMin]] - $gy - $row * $row_height)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_name ${name}_$suffix
      }
      if {$distance > $spare_displacement} {
        lappend faults [format "%s_%s lies %.1f um from its place" $name $suffix $distance]
      }
      if {![string match flop* $suffix] && ![$inst isDoNotTouch]} {
        lappend faults "${name}_$suffix is not dont_touch"
      }
    }
  }
  puts [format "Spares: %d of %d cells placed, worst displacement %.2f um (%s)" \
    $cells [expr {[llength $groups] * [llength $packing]}] $worst $worst_name]
  foreach fault $faults {
    puts "Spares: $fault"
  }
  if {[llength $faults] > 0} {
    error "spares.tcl: [llength $faults] spare faults"
  }
}
