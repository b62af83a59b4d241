# ============================================================================
# macros.tcl
# Sketch bank, page buffers and staging macros by query
# ============================================================================

# Every macro pin is on the left edge of the LEF view. Each facing pair puts
# its left macro MY and its right macro R0, so both pin edges face the
# channel between them. From west to east the sketch bank (two pairs wide),
# the page buffers and the staging column stand back to back with closed
# gaps of two halos and no rows. The width left over widens the four pair
# channels alike.

set block   [ord::get_db_block]
set halo    $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set closed  [expr {2 * $halo}]

set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# ============================================================================
# Find the macros
# ============================================================================

set found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_row(\d)[./]u_ram(\d)[./]u_macro$} $name -> row side]} {
    dict set found sketch$row$side $inst
  } elseif {[regexp {u_staging[./]u_(out|in)_ram(\d)[./]u_macro$} $name -> way side]} {
    dict set found $way$side $inst
  } elseif {[regexp {u_flash[./]u_page_ram(\d)[./]u_macro$} $name -> side]} {
    dict set found page$side $inst
  } else {
    error "macros.tcl: macro $name has no place in the floorplan"
  }
}
foreach key {sketch00 sketch01 sketch10 sketch11 sketch20 sketch21 sketch30 sketch31
             page0 page1 out0 out1 in0 in1} {
  if {![dict exists $found $key]} {
    error "macros.tcl: no macro found for $key"
  }
}

# Macro pins are M4 shapes 0.060 um above a multiple of 0.144 um, so a
# macro on the 0.048 um grid has every pin on an M4 track. Gaps are rounded
# up to the grid: closed ones stay under one site beyond the two halos.
set grid 0.048
proc on_grid {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {$steps * $grid}
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# An M5 track through the M4 edge pins draws the router's vias onto them,
# and their M4 enclosure then reaches the supply rails inside the macro.
# A macro whose pin column would hold a track moves to the half grid, half
# an M5 pitch west, which centres the column between two tracks.
set m5_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [ord::dbu_to_microns [lindex [$m5_grid getGridX] 0]]

proc pin_column {inst x orientation} {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set reach 0.0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set reach [expr {max($reach, [ord::dbu_to_microns [$box xMax]])}]
      }
    }
  }
  if {$orientation eq "MY"} {
    return [list [expr {$x + $width - $reach}] [expr {$x + $width}]]
  }
  list $x [expr {$x + $reach}]
}

proc off_track {inst value orientation direction} {
  global grid m5_origin
  set x [on_grid $value $grid $direction]
  lassign [pin_column $inst $x $orientation] low high
  set track [expr {$m5_origin + ceil(($low - $m5_origin) / $grid - 1e-6) * $grid}]
  if {$track < $high - 1e-6} {
    set x [expr {[on_grid [expr {$value + $grid / 2}] $grid $direction] - $grid / 2}]
  }
  return $x
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

lassign [macro_size [dict get $found sketch00]] sketch_width sketch_height
lassign [macro_size [dict get $found out0]]      staging_width staging_height
lassign [macro_size [dict get $found page0]]     page_width page_height

set fixed_width [expr {4 * $sketch_width + 2 * $page_width + 2 * $staging_width + 3 * $closed}]
set pair_channel [expr {($core_x1 - $core_x0 - $fixed_width - 8 * $grid) / 4.0}]
if {$pair_channel < $channel} {
  error [format "macros.tcl: the core is %.2f um wide, the macros need %.2f um" \
    [expr {$core_x1 - $core_x0}] [expr {$fixed_width + 4 * $channel}]]
}

# ============================================================================
# Sketch bank
# ============================================================================

# Two tiers of two pairs, flush with the south-west corner of the core.
# Row r sits in tier r/2, pair r%2; u_ram0 is its left macro.
set pair_width [expr {2 * $sketch_width + $pair_channel}]


set sketch_left  [dict get $found sketch00]
set sketch_right [dict get $found sketch01]
set tier_y0 [on_grid $core_y0 $grid up]
set tier_y1 [on_grid [expr {$tier_y0 + $sketch_height + $closed}] $grid up]
set pair_x0 [off_track $sketch_left $core_x0 MY up]
set right_offset [expr {[off_track $sketch_right [expr {$pair_x0 + $sketch_width + $pair_channel}] R0 up] - $pair_x0}]
set pair_x1 [off_track $sketch_left [expr {$pair_x0 + $right_offset + $sketch_width + $closed}] MY up]

for {set row 0} {$row < 4} {incr row} {
  set x [expr {$row % 2 ? $pair_x1 : $pair_x0}]
  set y [expr {$row / 2 ? $tier_y1 : $tier_y0}]
  place_at [dict get $found sketch${row}0] $x $y MY
  place_at [dict get $found sketch${row}1] [expr {$x + $right_offset}] $y R0
}
set bank_x1 [expr {$pair_x1 + $right_offset + $sketch_width}]
set bank_y1 [expr {$tier_y1 + $sketch_height}]

# ============================================================================
# Page buffers
# ============================================================================

# Flush with the north edge, facing each other across the page packer, with
# their backs closed against the sketch bank and the staging column.
set page_y0 [on_grid [expr {$core_y1 - $page_height}] $grid down]
set page_x0 [off_track [dict get $found page0] [expr {$bank_x1 + $closed}] MY up]
set page_x1 [off_track [dict get $found page1] [expr {$page_x0 + $page_width + $pair_channel}] R0 up]

place_at [dict get $found page0] $page_x0 $page_y0 MY
place_at [dict get $found page1] $page_x1 $page_y0 R0

# ============================================================================
# Staging macros
# ============================================================================

# A column of two pairs flush with the north-east corner, outbound above
# inbound. The DRAM side fills the east edge below it. The channel of the
# column takes what rounding leaves over.
set staging_x0 [off_track [dict get $found out0] [expr {$page_x1 + $page_width + $closed}] MY up]
set staging_x1 [off_track [dict get $found out1] [expr {$core_x1 - $staging_width}] R0 down]
set staging_y0 [on_grid [expr {$core_y1 - $staging_height}] $grid down]
set staging_y1 [on_grid [expr {$staging_y0 - $closed - $staging_height}] $grid down]
set staging_channel [expr {$staging_x1 - $staging_x0 - $staging_width}]

foreach way {out in} y [list $staging_y0 $staging_y1] {
  place_at [dict get $found ${way}0] $staging_x0 $y MY
  place_at [dict get $found ${way}1] $staging_x1 $y R0
}

# ============================================================================
# Fit
# ============================================================================

set strip_height [expr {$staging_y1 - $core_y0}]
if {$strip_height < $channel} {
  error [format "macros.tcl: %.2f um below the staging column, under the %.1f um channel" $strip_height $channel]
}
if {$staging_channel < $channel} {
  error [format "macros.tcl: the staging channel is %.2f um" $staging_channel]
}
if {$page_height + $channel > $core_y1 - $core_y0 || $bank_y1 + $channel > $core_y1} {
  error "macros.tcl: the core is too low for the page buffers or the sketch bank"
}

foreach inst [dict values $found] {
  $inst setPlacementStatus FIRM
}

puts [format "Macros: pair channels %.2f um, sketch bank %.2f x %.2f um" \
  $pair_channel [expr {$bank_x1 - $core_x0}] [expr {$bank_y1 - $core_y0}]]
puts [format "Macros: DRAM strip below the staging column %.2f um high" $strip_height]
