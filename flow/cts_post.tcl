# ============================================================================
# cts_post.tcl
# Macro clocks at their scheduled offsets, then timing repair
# ============================================================================

source [file join [file dirname [info script]] backend_report.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Written schedule
# ============================================================================

# Offsets at SS in ps from the mean register arrival of each clock. The
# delay cells scale with the corner, so TT and FF follow by themselves.
#  group          offset  pins
set schedule {
  sketch_read      -60    {u_row*u_ram*u_macro/rclk}
  sketch_write     +40    {u_row*u_ram*u_macro/wclk}
  media_core       -40    {u_flash*u_page_ram*u_macro/clk u_staging*u_out_ram*u_macro/rclk
                           u_staging*u_in_ram*u_macro/wclk}
  media_dram       -40    {u_staging*u_out_ram*u_macro/wclk u_staging*u_in_ram*u_macro/rclk}
}

# Pins of one group farther apart than this get leaf nets of their own.
set cluster_span 40.0

# A macro clock pin loads as much as fifty flops, so each leaf has a strong
# driver at its pins. Small delay cells ahead of it set the offset, and the
# last of them is sized for the closest arrival.
set ::leaf_driver BUFx12f_ASAP7_75t_SL
set ::driver_cells {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                    BUFx16f_ASAP7_75t_SL}
set ::delay_cell BUFx2_ASAP7_75t_SL
set ::trim_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L
                  BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
                  BUFx4_ASAP7_75t_R}
set ::repeater_cell BUFx4_ASAP7_75t_SL
set tolerance    5.0

# Change of a leaf against its registers from the tree to the final
# extraction, at the slow and the fast corner (measured on this block with
# the M7 straps in place).
set ::route_drift {0.0 -1.5}
set repeater_distance 25.0
set ::trunk_step      60.0

# ============================================================================
# Tree timing without the ideal schedule
# ============================================================================

# The placement SDC still holds the ideal macro latencies, and a latency on
# a pin would override the tree. Offsets are set on nominal delays, as they
# are judged.
foreach entry $::macro_clock_pins {
  lassign $entry instance pin
  unset_clock_latency [get_pins $instance/$pin]
}
unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latest arrival, which is the slow corner's, or with early the earliest,
# which is the fast corner's
proc arrival {pin {side max}} {
  get_property $pin arrival_${side}_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

proc register_mean {clock {side max}} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend values [arrival $pin $side]
  }
  mean $values
}

proc leaf_arrival {pin_names {side max}} {
  mean [lmap name $pin_names {arrival [get_pins $name] $side}]
}

# Errors of a leaf against the schedule at the slow and the fast corner,
# where the plan is half the slow corner's, as they will be once routed
proc leaf_errors {pin_names clock offset} {
  lassign $::route_drift slow fast
  list [expr {[leaf_arrival $pin_names max] - [dict get $::clock_means $clock] - $offset + $slow}] \
       [expr {[leaf_arrival $pin_names min] - [dict get $::fast_means $clock] - $offset / 2.0 + $fast}]
}

proc leaf_cost {pin_names clock offset} {
  lassign [leaf_errors $pin_names $clock $offset] slow fast
  expr {max(abs($slow), abs($fast))}
}

# Where a net is driven from: its driver pin, or its port
proc source_location {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [location $driver]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return {}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc location {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tree nets below a root net, through buffers only, so that a gated root
# keeps to its own gate. Each entry is {net parent}.
proc tree_nets {root} {
  set found [list [list $root NULL]]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUFx* [[$inst getMaster] getName]]} {
        continue
      }
      set output [driver_of_inst $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found [list [$output getNet] $net]
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Strong repeaters at most trunk_step apart on the straight way from a
# source to the pin that it drives; returns the new cells.
proc trunk_stages {pin from to name} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set span [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {int(ceil($span / $::trunk_step))}]
  set made {}
  for {set stage [expr {$stages - 1}]} {$stage > 0} {incr stage -1} {
    set fraction [expr {double($stage) / $stages}]
    set cell [insert_buffer -buffer_cell $::leaf_driver -load_pins $pin \
      -location [list [expr {$from_x + ($to_x - $from_x) * $fraction}] \
                      [expr {$from_y + ($to_y - $from_y) * $fraction}]] \
      -buffer_name $name -net_name $name]
    lappend made $cell
    set pin [get_pins [get_full_name $cell]/A]
  }
  return $made
}

# Takes a clock gate's input from a tree net that arrives at least gain ps
# earlier, nearest first, and delays the gate's other loads until they see
# their old arrival again.
proc advance_gate {gate gain keep} {
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set output_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $keep} {
      lappend loads [get_full_name [iterm_pin $iterm]]
    }
  }
  set before [mean [lmap name $loads {arrival [get_pins $name]}]]
  set clock_arrival [arrival [iterm_pin $clock_pin]]

  # Root of the gate's clock: up through buffers to a net without one
  set root [$clock_pin getNet]
  while {[set driver [driver_of $root]] ne "NULL"
         && [string match BUFx* [[[$driver getInst] getMaster] getName]]} {
    set root [[[$driver getInst] findITerm A] getNet]
  }
  lassign [$gate getLocation] gate_x gate_y
  set old_net [$clock_pin getNet]
  set candidates {}
  foreach entry [tree_nets $root] {
    set net [lindex $entry 0]
    set source [source_location $net]
    if {![llength $source]} {
      continue
    }
    lassign $source x y
    set distance [expr {abs($x - [ord::dbu_to_microns $gate_x]) + abs($y - [ord::dbu_to_microns $gate_y])}]
    set driver [driver_of $net]
    set driver_arrival [expr {$driver eq "NULL" ? 0.0 : [arrival [iterm_pin $driver]]}]
    set early [expr {$clock_arrival - $driver_arrival - 15.0 - 0.3 * $distance}]
    if {$early >= $gain - 20.0} {
      lappend candidates [list $early $net $source]
    }
  }

  # The likeliest are tried with a repeater at the tap, which keeps the
  # wire to the gate off that net; the first that gains enough stays,
  # else the one that gains most.
  set best ""
  set repeater ""
  foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 11] {
    lassign $candidate early net source
    if {$repeater eq ""} {
      $clock_pin disconnect
      $clock_pin connect $net
      set repeater [insert_buffer -buffer_cell $::repeater_cell -load_pins [iterm_pin $clock_pin] \
        -location $source -buffer_name [$gate getName]_early -net_name [$gate getName]_early]
      set repeater_inst [$block findInst [get_full_name $repeater]]
    } else {
      set input [$repeater_inst findITerm A]
      $input disconnect
      $input connect $net
      $repeater_inst setLocation [ord::microns_to_dbu [lindex $source 0]] [ord::microns_to_dbu [lindex $source 1]]
    }
    estimate_parasitics -placement
    set gained [expr {$clock_arrival - [arrival [iterm_pin $clock_pin]]}]
    if {$best eq "" || $gained > [lindex $best 0]} {
      set best [list $gained $net $source]
    }
    if {$gained >= $gain} {
      break
    }
  }
  if {$best eq ""} {
    puts "Clock: no tree net leaves room to move [$gate getName] up by [format %.1f $gain] ps"
    return
  }
  lassign $best gained net source
  set input [$repeater_inst findITerm A]
  $input disconnect
  $input connect $net
  $repeater_inst setLocation [ord::microns_to_dbu [lindex $source 0]] [ord::microns_to_dbu [lindex $source 1]]
  set cells [list $repeater]

  # A gate fed from the port gets a trunk of strong repeaters to it.
  if {[driver_of $net] eq "NULL"} {
    $repeater_inst swapMaster [[ord::get_db] findMaster $::leaf_driver]
    lappend cells {*}[trunk_stages [iterm_pin $clock_pin] $source \
      [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]] [$gate getName]_stage]
    estimate_parasitics -placement
    set gained [expr {$clock_arrival - [arrival [iterm_pin $clock_pin]]}]
  }
  set best [list $gained $net]

  set location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]
  estimate_parasitics -placement
  set after [mean [lmap name $loads {arrival [get_pins $name]}]]
  set step 12.0
  while {$before - $after > $step / 2} {
    set previous $after
    lappend cells [insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $loads] \
      -location $location -buffer_name [$gate getName]_restore -net_name [$gate getName]_restore]
    estimate_parasitics -placement
    set after [mean [lmap name $loads {arrival [get_pins $name]}]]
    set step [expr {max(4.0, $after - $previous)}]
  }
  if {[llength $cells] > 1} {
    set last [$block findInst [get_full_name [lindex $cells end]]]
    set choice [list [expr {abs($before - $after)}] [[$last getMaster] getName]]
    foreach cell $::trim_cells {
      $last swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [mean [lmap name $loads {arrival [get_pins $name]}]]
      if {abs($before - $trial) < [lindex $choice 0]} {
        set choice [list [expr {abs($before - $trial)}] $cell]
      }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
    estimate_parasitics -placement
    set after [mean [lmap name $loads {arrival [get_pins $name]}]]
  }
  foreach cell $cells {
    lappend ::made_cells [get_full_name $cell]
  }
  puts [format "Clock: gate %s takes its clock from %s, %.1f ps earlier; its branch %.1f ps against %.1f ps with %d cells" \
    [$gate getName] [[lindex $best 1] getName] [expr {$clock_arrival - [arrival [iterm_pin $clock_pin]]}] \
    $after $before [expr {[llength $cells] - 1}]]
}

# Delays a whole clock at its port, all but the given leaf heads, by at
# least delay ps: the registers and the later groups move, and the early
# leaf keeps its place.
proc delay_domain {root delay keep} {
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $keep} {
      lappend loads [get_full_name [iterm_pin $iterm]]
    }
  }
  set before [mean [lmap name $loads {arrival [get_pins $name]}]]
  set after $before
  set count 0
  while {$after - $before < $delay && $count < 8} {
    lappend ::made_cells [get_full_name [insert_buffer -buffer_cell $::repeater_cell \
      -load_pins [get_pins $loads] -location [source_location $root] \
      -buffer_name [$root getName]_hold_back -net_name [$root getName]_hold_back]]
    estimate_parasitics -placement
    set after [mean [lmap name $loads {arrival [get_pins $name]}]]
    incr count
  }
  puts [format "Clock: %s delayed %.1f ps behind its port by %d cells" [$root getName] \
    [expr {$after - $before}] $count]
}

# Delay cells ahead of a leaf driver while the leaf is early at both
# corners, then the last of them, or the driver, sized for the smallest
# error at either corner. The wires of an offset do not shrink at the fast
# corner as its cells do, so the errors are balanced between the corners.
proc tune_leaf {index pin_names driver clock offset location} {
  set block [ord::get_db_block]
  lassign [leaf_errors $pin_names $clock $offset] slow fast
  set count 0
  while {$slow < -4.0 && $fast < -4.0 && $count < 12} {
    lappend ::made_cells [get_full_name [insert_buffer -buffer_cell $::delay_cell \
      -load_pins [get_pins $driver/A] -location $location -buffer_name leaf_${index}_delay \
      -net_name leaf_${index}_delay]]
    estimate_parasitics -placement
    lassign [leaf_errors $pin_names $clock $offset] slow fast
    incr count
  }

  set last [[$block findInst $driver] findITerm A]
  set last [[driver_of [$last getNet]] getInst]
  set sizes $::trim_cells
  if {![string match *delay* [$last getName]]} {
    set last [$block findInst $driver]
    set sizes $::driver_cells
  }
  set choice [list [leaf_cost $pin_names $clock $offset] [[$last getMaster] getName]]
  foreach cell $sizes {
    $last swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set cost [leaf_cost $pin_names $clock $offset]
    if {$cost < [lindex $choice 0]} {
      set choice [list $cost $cell]
    }
  }
  $last swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
  estimate_parasitics -placement
  leaf_errors $pin_names $clock $offset
}

# ============================================================================
# Groups and leaf clusters
# ============================================================================

proc plain_name {name} {
  regsub -all {[./]} [string map {\\ ""} $name] {}
}

set clusters {}
foreach entry $::macro_clock_pins {
  lassign $entry instance pin root
  set name [plain_name $instance/$pin]
  set group ""
  foreach {candidate offset patterns} $schedule {
    foreach pattern $patterns {
      if {[string match [plain_name $pattern] $name]} {
        set group $candidate
      }
    }
  }
  if {$group eq ""} {
    error "cts_post.tcl: $instance/$pin belongs to no group of the schedule"
  }
  set iterm [[$block findInst $instance] findITerm $pin]
  lassign [location $iterm] x y

  set placed 0
  foreach key [dict keys $clusters "$group,$root,*"] {
    lassign [lindex [dict get $clusters $key] 0] first_x first_y
    if {abs($x - $first_x) + abs($y - $first_y) <= $cluster_span} {
      dict lappend clusters $key [list $x $y $iterm]
      set placed 1
      break
    }
  }
  if {!$placed} {
    dict set clusters "$group,$root,[dict size $clusters]" [list [list $x $y $iterm]]
  }
}

# ============================================================================
# Leaves at their offsets
# ============================================================================

set ::clock_means {}
set ::fast_means {}
foreach clock {clk_core clk_dram} {
  dict set ::clock_means $clock [register_mean $clock]
  dict set ::fast_means $clock [register_mean $clock min]
  puts [format "Clock: %s registers at %.1f ps on average, %.1f ps at the fast corner" $clock \
    [dict get $::clock_means $clock] [dict get $::fast_means $clock]]
}
set ::made_cells {}
set leaves {}
set leaf_index 0

# Early groups first: a gate moved up for its read clocks leaves the later
# groups deeper nets to tap.
set order {}
foreach key [dict keys $clusters] {
  lassign [split $key ,] group
  foreach {name value patterns} $schedule {
    if {$name eq $group} {
      lappend order [list $value $key]
    }
  }
}

foreach key [lmap entry [lsort -real -index 0 $order] {lindex $entry 1}] {
  lassign [split $key ,] group root
  set members [dict get $clusters $key]
  set root_net [$block findNet $root]
  if {$root_net eq "NULL"} {
    error "cts_post.tcl: root net $root of $group is gone"
  }

  # Clock of the domain, as seen at the first load of its root net
  set clock ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      set clock [get_name [lindex [get_property [iterm_pin $iterm] clocks] 0]]
      break
    }
  }
  if {![dict exists $::clock_means $clock]} {
    error "cts_post.tcl: $group on $root is clocked by '$clock', which has no schedule"
  }
  set iterms {}
  set center_x 0.0
  set center_y 0.0
  foreach member $members {
    lassign $member x y iterm
    lappend iterms $iterm
    set center_x [expr {$center_x + $x / [llength $members]}]
    set center_y [expr {$center_y + $y / [llength $members]}]
  }
  set pin_names [lmap iterm $iterms {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  foreach {name value patterns} $schedule {
    if {$name eq $group} {
      set offset $value
    }
  }
  puts "Clock: leaf $leaf_index, $group on $root: $pin_names"

  # Tap: the latest tree net whose arrival leaves room for one delay cell
  # and the wire to the pins, nearest first among near equals.
  set target_clock [expr {[dict get $::clock_means $clock] + $offset}]
  set best ""
  foreach entry [tree_nets $root_net] {
    lassign $entry net parent
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set driver_arrival 0.0
      set distance 0.0
    } else {
      set driver_arrival [arrival [iterm_pin $driver]]
      lassign [location $driver] x y
      set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    }
    set room [expr {$target_clock - $driver_arrival - 30.0 - 0.1 * $distance}]
    if {$room < 0} {
      continue
    }
    set cost [expr {$room + 0.1 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $parent]
    }
  }
  if {$best eq ""} {
    puts [format "Clock: no net of %s arrives before %.1f ps, the leaf hangs on its root" $root $target_clock]
    set best [list 0.0 $root_net NULL]
  }
  lassign $best cost tap parent

  foreach iterm $iterms {
    $iterm connect $tap
  }
  set driver [insert_buffer -buffer_cell $::leaf_driver -load_pins [get_pins $pin_names] \
    -location [list $center_x $center_y] -buffer_name leaf_${leaf_index}_driver \
    -net_name leaf_${leaf_index}_clock]
  set cells [list $driver]
  set head [$block findInst [get_full_name $driver]]

  # A tap far from the pins, or on a clock gate, gets a repeater at its
  # driver, so that the leaf loads neither a weak gate nor the rest of its
  # net.
  set trunk {}
  set source [source_location $tap]
  set tap_driver [driver_of $tap]
  set gated [expr {$tap_driver ne "NULL" && [string match ICG* [[[$tap_driver getInst] getMaster] getName]]}]
  if {[llength $source]} {
    lassign $source x y
    if {$gated || abs($x - $center_x) + abs($y - $center_y) > $repeater_distance} {
      set repeater [insert_buffer -buffer_cell $::repeater_cell -load_pins [get_pins [get_full_name $driver]/A] \
        -location [list $x $y] -buffer_name leaf_${leaf_index}_repeater \
        -net_name leaf_${leaf_index}_trunk]
      lappend cells $repeater
      set head [$block findInst [get_full_name $repeater]]

      # A far tap feeds the leaf through a trunk of strong repeaters, so the
      # leaf can arrive ahead of the registers without delaying the rest of
      # its clock.
      if {abs($x - $center_x) + abs($y - $center_y) > $repeater_distance} {
        $head swapMaster [$db findMaster $::leaf_driver]
        set stages [trunk_stages [get_pins [get_full_name $driver]/A] \
          [list $x $y] [list $center_x $center_y] leaf_${leaf_index}_stage]
        lappend cells {*}$stages
        set trunk [list $head]
        foreach stage [lreverse $stages] {
          lappend trunk [$block findInst [get_full_name $stage]]
        }
      }
    }
  }
  estimate_parasitics -placement
  set reached [leaf_arrival $pin_names]

  # Move the tap up the tree while the leaf lands late. A trunk follows
  # its tap, evenly spaced from the new source to the leaf.
  while {$reached > $target_clock + $tolerance && $parent ne "NULL"} {
    set input [$head findITerm A]
    $input disconnect
    $input connect $parent
    set tap $parent
    set parent "NULL"
    foreach entry [tree_nets $root_net] {
      if {[lindex $entry 0] eq $tap} {
        set parent [lindex $entry 1]
      }
    }
    set source [source_location $tap]
    if {[llength $trunk] && [llength $source]} {
      lassign $source x y
      set count [llength $trunk]
      for {set stage 0} {$stage < $count} {incr stage} {
        set fraction [expr {double($stage) / $count}]
        [lindex $trunk $stage] setLocation \
          [ord::microns_to_dbu [expr {$x + ($center_x - $x) * $fraction}]] \
          [ord::microns_to_dbu [expr {$y + ($center_y - $y) * $fraction}]]
      }
    }
    estimate_parasitics -placement
    set reached [leaf_arrival $pin_names]
  }

  # A leaf that is late on the output of its clock gate moves the gate up
  # the tree, and its registers get the time back behind the gate.
  set gate [driver_of $tap]
  if {$reached > $target_clock + $tolerance && $gate ne "NULL"
      && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
    advance_gate [$gate getInst] [expr {$reached - $target_clock}] $head
    estimate_parasitics -placement
    set reached [leaf_arrival $pin_names]
  }

  # A leaf that is late on a port delays the rest of its clock instead.
  if {$reached > $target_clock + $tolerance && [driver_of $tap] eq "NULL"} {
    delay_domain $tap [expr {$reached - $target_clock}] $head
    dict set ::clock_means $clock [register_mean $clock]
    dict set ::fast_means $clock [register_mean $clock min]
    set target_clock [expr {[dict get $::clock_means $clock] + $offset}]
    estimate_parasitics -placement
  }

  foreach cell $cells {
    lappend ::made_cells [get_full_name $cell]
  }
  lassign [tune_leaf $leaf_index $pin_names [get_full_name $driver] $clock $offset \
    [list $center_x $center_y]] slow fast
  lappend leaves [list $leaf_index $clock $offset $pin_names [get_full_name $driver] \
    [list $center_x $center_y]]
  puts [format "Clock: leaf %d, tap %s, %+.1f ps off plan at the slow corner, %+.1f ps at the fast" \
    $leaf_index [$tap getName] $slow $fast]
  incr leaf_index
}

# Loads added to the tree move the registers a little, so every leaf is
# tuned again against the new means.
for {set round 0} {$round < 2} {incr round} {
  foreach clock [dict keys $::clock_means] {
    dict set ::clock_means $clock [register_mean $clock]
    dict set ::fast_means $clock [register_mean $clock min]
  }
  foreach leaf $leaves {
    lassign $leaf index clock offset pin_names driver location
    lassign [tune_leaf $index $pin_names $driver $clock $offset $location] slow fast
    puts [format "Clock: leaf %d, %+.1f ps off plan at the slow corner, %+.1f ps at the fast" \
      $index $slow $fast]
  }
}

# The leaves are built: repair keeps its hands off them.
set_dont_touch [get_cells $::made_cells]

# ============================================================================
# Constraints after the tree
# ============================================================================

# Port budgets now count from the registers' mean arrival, and the derates
# come back with the constraints.
set ::clock_tree_built 1
uplevel #0 [list source $::env(BACKEND_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
backend_clock_report cts
backend_timing_report tree

# ============================================================================
# Setup and hold repair at both corners
# ============================================================================

backend_keep_port_buffers
backend_repair_timing -setup
set before [backend_instance_names]
backend_repair_timing -hold
backend_note_new_cells $before 4_hold_cells.txt

detailed_placement
check_placement -verbose
estimate_parasitics -placement

backend_clock_report cts
backend_timing_report cts
backend_hold_report cts
