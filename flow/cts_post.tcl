# ============================================================================
# cts_post.tcl
# Macro clocks at their scheduled offsets, then timing repair
# ============================================================================

source [file join [file dirname [info script]] backend_report.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# The macro gates and leaf gates stay where the pre hook put them, now as
# placed cells.
foreach name $::macro_gates {
  [$block findInst $name] setPlacementStatus PLACED
}
dict for {gclk entry} $::leaf_gates {
  [$block findInst [lindex $entry 0]] setPlacementStatus PLACED
}

# ============================================================================
# Written schedule
# ============================================================================

# Planned offsets in ps from the mean register arrival of each clock, at
# the slow, typical and fast corners. The leaves are tuned to the slow and
# the fast figure at once; the typical one lies between them.
#  group          SS     TT     FF     pins
set ::schedule {
  sketch_read    -60.0  -49.0  -42.0  {u_row*u_ram*u_macro/rclk}
  sketch_write   +10.0   +6.0   +4.0  {u_row*u_ram*u_macro/wclk}
  media_core     -40.0  -29.0  -24.0  {u_flash*u_page_ram*u_macro/clk u_staging*u_out_ram*u_macro/rclk
                                       u_staging*u_in_ram*u_macro/wclk}
  media_dram     -40.0  -30.0  -25.0  {u_staging*u_out_ram*u_macro/wclk u_staging*u_in_ram*u_macro/rclk}
}

proc plan_of {group corner} {
  foreach {name ss tt ff patterns} $::schedule {
    if {$name eq $group} {
      return [dict get [list SS $ss TT $tt FF $ff] $corner]
    }
  }
  error "cts_post.tcl: no plan for $group"
}

# Each macro clock pin gets a leaf of its own, driven from beside the pin.
set ::leaf_offset_x -3.0

# A leaf driver sits at its pin, so a strong cell keeps the pin's edge
# sharp. Delay cells ahead of it set the offset; their count and flavours
# are chosen for the slow and the fast corner at once, since the flavours
# scale differently between the corners.
set ::leaf_driver BUFx12f_ASAP7_75t_SL
set ::driver_cells {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                    BUFx16f_ASAP7_75t_SL}
set ::delay_cell BUFx2_ASAP7_75t_SL
set ::trim_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L
                  BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
                  BUFx4_ASAP7_75t_R}
set ::repeater_cell BUFx4_ASAP7_75t_SL
set ::leaf_gate_cell ICGx2_ASAP7_75t_SL
set ::trunk_cell    BUFx16f_ASAP7_75t_SL
set ::trunk_head_cell BUFx12_ASAP7_75t_SL
set ::head_cell     BUFx12_ASAP7_75t_SL
set ::port_cell     BUFx12_ASAP7_75t_SL
set tolerance    2.0

# Change of a leaf against its registers from the tree to the final
# extraction, at the slow and the fast corner (measured on this block with
# the M7 straps in place).
set ::route_drift {0.0 -1.5}
set ::repeater_distance 20.0
set ::trunk_step      50.0

# The leaves aim at the register trees' slew, 5 ps inside the limit of the
# constraints, which leaves room for the routed wires.
set ::slew_aim 25.0

# A gate moved up for its read clocks gains this much more than the first
# of them needs, so that both read leaves and the write leaves behind the
# gate can be tuned with delay cells rather than left late.
set ::gate_margin 12.0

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

# Errors of a leaf against its group's plan at the slow and the fast
# corner, as they will be once routed
proc leaf_errors {pin_names clock group} {
  lassign $::route_drift slow fast
  list [expr {[leaf_arrival $pin_names max] - [dict get $::clock_means $clock] - [plan_of $group SS] + $slow}] \
       [expr {[leaf_arrival $pin_names min] - [dict get $::fast_means $clock] - [plan_of $group FF] + $fast}]
}

proc leaf_cost {pin_names clock group cells} {
  lassign [leaf_errors $pin_names $clock $group] slow fast
  set cost [expr {max(abs($slow), abs($fast))}]
  set slew [cells_slew $cells]
  if {$slew > $::slew_aim} {
    set cost [expr {$cost + 10.0 * ($slew - $::slew_aim)}]
  }
  return $cost
}

# Largest slew at the pins of the given cells and at the pins they drive
proc cells_slew {cells} {
  set worst 0.0
  foreach name $cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [driver_of_inst $inst]
    set pins {}
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach iterm [[$output getNet] getITerms] {
        lappend pins [iterm_pin $iterm]
      }
    }
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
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

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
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
      if {![string match BUFx* [[$inst getMaster] getName]] || [string match leaf_* [$inst getName]]
          || [regexp {_(early|head|restore)} [$inst getName]]} {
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

# Strong repeaters at most trunk_step apart on the straight way from a net
# to the pin that the trunk drives. On a tree net the trunk starts with a
# tap cell of small input, so that the net keeps its slew, and the first
# repeater stands close to it. On a net of the leaves' own cells, such as
# the clock pin's buffer, the first repeater has half the input of the
# others, since up to ten trunks start there. Returns the new cells, tap cell first.
proc build_trunk {net pin to name {with_tap auto}} {
  connect_pin $pin $net
  set from [source_location $net]
  if {$with_tap eq "auto"} {
    set driver [driver_of $net]
    set with_tap [expr {$driver ne "NULL" && [[$driver getInst] getName] ni $::made_cells}]
  }
  set made {}
  if {$with_tap} {
    set tap [insert_buffer -buffer_cell $::repeater_cell -load_pins $pin -location $from \
      -buffer_name ${name}_tap -net_name ${name}_tap]
    lappend made [get_full_name $tap]
  }
  set span [distance $from $to]
  if {$span > $::repeater_distance} {
    set stages [expr {int(ceil(($span - 8.0) / $::trunk_step))}]
    set load_pins $pin
    for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
      set fraction [expr {(8.0 + $stage * ($span - 8.0) / $stages) / $span}]
      set cell_type [expr {$stage == 0 && !$with_tap ? $::trunk_head_cell : $::trunk_cell}]
      set cell [insert_buffer -buffer_cell $cell_type -load_pins $load_pins \
        -location [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $fraction}] \
                        [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $fraction}]] \
        -buffer_name ${name}_stage -net_name ${name}_stage]
      set made [linsert $made [expr {$with_tap ? 1 : 0}] [get_full_name $cell]]
      set load_pins [get_pins [get_full_name $cell]/A]
    }
  }
  return $made
}

# Puts a pin on a net, off the one that it was on
proc connect_pin {pin net} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  set iterm [[[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]] \
    findITerm [string range $name [expr {$slash + 1}] end]]
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
  }
}

# Moves a trunk to a new tap net: the tap cell goes to the net's driver and
# the repeaters are spread again between it and the leaf.
proc move_trunk {trunk net to} {
  set block [ord::get_db_block]
  set tap [$block findInst [lindex $trunk 0]]
  set input [$tap findITerm A]
  $input disconnect
  $input connect $net
  set from [source_location $net]
  $tap setLocation [ord::microns_to_dbu [lindex $from 0]] [ord::microns_to_dbu [lindex $from 1]]
  set stages [lrange $trunk 1 end]
  set count [llength $stages]
  set span [distance $from $to]
  set index 0
  foreach name $stages {
    set fraction [expr {$span > 0 ? (8.0 + $index * ($span - 8.0) / max(1, $count)) / $span : 0.0}]
    [$block findInst $name] setLocation \
      [ord::microns_to_dbu [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $fraction}]] \
      [ord::microns_to_dbu [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $fraction}]]
    incr index
  }
}

# Takes buffers out again: the loads of each go back to its input net.
proc remove_chain {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[driver_of_inst $inst] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# ============================================================================
# Heads behind the gates
# ============================================================================

set ::made_cells {}

# Each clock pin drives one cell of small input beside it, which carries
# the pin's loads, since the pin's own driver is weak and the pin carries
# 4 fF already.
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni {clk_core clk_dram clk_ring}} {
    continue
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {iterm_pin $iterm} else {continue}}]
  set cell [insert_buffer -buffer_cell $::port_cell -load_pins $loads -location [source_location $net] \
    -buffer_name [$bterm getName]_pin -net_name [$bterm getName]_pin]
  lappend ::made_cells [get_full_name $cell]
}
estimate_parasitics -placement

# The registers' means are taken before the heads go in: the gates' own
# registers return to these arrivals once the gates have moved up.
set ::clock_means {}
set ::fast_means {}
foreach clock {clk_core clk_dram} {
  dict set ::clock_means $clock [register_mean $clock]
  dict set ::fast_means $clock [register_mean $clock min]
  puts [format "Clock: %s registers at %.1f ps on average, %.1f ps at the fast corner" $clock \
    [dict get $::clock_means $clock] [dict get $::fast_means $clock]]
}

# A gate whose output will also feed macro leaves gets a head cell of
# small input and fair drive, since the gate's own output is weak. The
# arrival of its registers before the head is kept, and advance_gate
# restores it.
set ::gate_before {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {[dict exists $::leaf_gates [$gclk getName]]} {
    continue
  }
  set has_macros 0
  foreach entry $::macro_clock_pins {
    if {[lindex $entry 2] eq [$gclk getName]} {
      set has_macros 1
    }
  }
  if {!$has_macros} {
    continue
  }
  set loads [lmap iterm [$gclk getITerms] {if {[$iterm isInputSignal]} {iterm_pin $iterm} else {continue}}]
  dict set ::gate_before [$inst getName] [mean [lmap pin $loads {arrival $pin}]]
  lassign [$inst getLocation] x y
  set at [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set cell [insert_buffer -buffer_cell $::head_cell -load_pins $loads -location $at \
    -buffer_name [$inst getName]_head -net_name [$inst getName]_head]
  lappend ::made_cells [get_full_name $cell]
  dict set ::gate_head [$inst getName] [get_full_name $cell]
}
estimate_parasitics -placement

# Takes a clock gate's input from a tree net that arrives at least gain ps
# earlier, nearest first, and delays the gate's other loads until they see
# their old arrival again.
proc advance_gate {gate gain} {
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set head [$block findInst [dict get $::gate_head [$gate getName]]]
  set output_net [[driver_of_inst $head] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal] && ![string match leaf_* [[$iterm getInst] getName]]} {
      lappend loads [get_full_name [iterm_pin $iterm]]
    }
  }
  set before [dict get $::gate_before [$gate getName]]
  set clock_arrival [arrival [iterm_pin $clock_pin]]

  # Root of the gate's clock: up through buffers to a net without one
  set root [$clock_pin getNet]
  while {[set driver [driver_of $root]] ne "NULL"
         && [string match BUFx* [[[$driver getInst] getMaster] getName]]} {
    set root [[[$driver getInst] findITerm A] getNet]
  }
  lassign [$gate getLocation] gate_x gate_y
  set gate_at [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]
  set candidates {}
  foreach entry [tree_nets $root] {
    set net [lindex $entry 0]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set reach [distance [source_location $net] $gate_at]
    set early [expr {$clock_arrival - [arrival [iterm_pin $driver]] - 35.0 - 0.5 * $reach}]
    if {$early >= $gain - 40.0 || [[$driver getInst] getName] in $::made_cells} {
      lappend candidates [list $early $net]
    }
  }

  set old_net [$clock_pin getNet]

  # The likeliest are tried, each with a trunk of its own; the first that
  # gains enough stays, else the one that gains most.
  set best ""
  foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 7] {
    lassign $candidate early net
    set trunk [build_trunk $net [iterm_pin $clock_pin] $gate_at [$gate getName]_early]
    estimate_parasitics -placement
    set gained [expr {$clock_arrival - [arrival [iterm_pin $clock_pin]]}]
    remove_chain $trunk
    connect_pin [iterm_pin $clock_pin] $old_net
    if {$best eq "" || $gained > [lindex $best 0]} {
      set best [list $gained $net]
    }
    if {$gained >= $gain} {
      break
    }
  }
  if {$best eq "" || [lindex $best 0] <= 0} {
    estimate_parasitics -placement
    puts "Clock: no tree net leaves room to move [$gate getName] up by [format %.1f $gain] ps"
    return
  }
  set trunk [build_trunk [lindex $best 1] [iterm_pin $clock_pin] $gate_at [$gate getName]_early]
  estimate_parasitics -placement
  set cells $trunk

  set after [mean [lmap name $loads {arrival [get_pins $name]}]]
  set step 12.0
  while {$before - $after > $step / 2} {
    set previous $after
    lappend cells [get_full_name [insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $loads] \
      -location $gate_at -buffer_name [$gate getName]_restore -net_name [$gate getName]_restore]]
    estimate_parasitics -placement
    set after [mean [lmap name $loads {arrival [get_pins $name]}]]
    set step [expr {max(4.0, $after - $previous)}]
  }
  set restores [lsearch -all -inline $cells *_restore*]
  if {[llength $restores]} {
    set last [$block findInst [lindex $restores end]]
    set choice [list [expr {abs($before - $after)}] [[$last getMaster] getName]]
    foreach cell $::trim_cells {
      $last swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [mean [lmap name $loads {arrival [get_pins $name]}]]
      if {abs($before - $trial) < [lindex $choice 0] && [cells_slew [list [$last getName]]] <= $::slew_aim} {
        set choice [list [expr {abs($before - $trial)}] $cell]
      }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
    estimate_parasitics -placement
    set after [mean [lmap name $loads {arrival [get_pins $name]}]]
  }
  lappend ::made_cells {*}$cells
  puts [format "Clock: gate %s takes its clock from %s, %.1f ps earlier; its branch %.1f ps against %.1f ps with %d restore cells" \
    [$gate getName] [[lindex $best 1] getName] [expr {$clock_arrival - [arrival [iterm_pin $clock_pin]]}] \
    $after $before [llength $restores]]
}

# Delays a whole clock behind its tap net, all but the leaves and their
# gates, by at least delay ps: the registers and the later groups move, and
# the early leaves keep their place.
proc delay_domain {root delay} {
  set gates [lmap entry [dict values $::leaf_gates] {lindex $entry 0}]
  set loads {}
  foreach iterm [$root getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![string match leaf_* $name] && $name ni $gates} {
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
  puts [format "Clock: %s delayed %.1f ps behind its tap by %d cells" [$root getName] \
    [expr {$after - $before}] $count]
}

# Delay cells ahead of a leaf driver while the leaf is early at both
# corners; then each cell of the leaf, driver included, takes the size and
# flavour that gives the smallest error at either corner with every slew
# inside the aim.
proc tune_leaf {index pin_names driver clock group location} {
  set block [ord::get_db_block]
  set chain [list $driver]
  set input [[$block findInst $driver] findITerm A]
  while {[string match *_delay* [set previous [[[driver_of [$input getNet]] getInst] getName]]]} {
    set chain [linsert $chain 0 $previous]
    set input [[$block findInst $previous] findITerm A]
  }
  lassign [leaf_errors $pin_names $clock $group] slow fast

  # A leaf that the later leaves and legalisation made late gives back its
  # first delay cell, where that lowers its error.
  while {$slow > 4.0 && [string match *_delay* [lindex $chain 0]]} {
    set first [lindex $chain 0]
    set masters [lmap name $chain {[[$block findInst $name] getMaster] getName}]
    remove_chain [list $first]
    estimate_parasitics -placement
    lassign [leaf_errors $pin_names $clock $group] trial_slow trial_fast
    if {max(abs($trial_slow), abs($trial_fast)) >= max(abs($slow), abs($fast))} {
      set cell [get_full_name [insert_buffer -buffer_cell [lindex $masters 0] \
        -load_pins [get_pins [lindex $chain 1]/A] -location $location \
        -buffer_name leaf_${index}_delay -net_name leaf_${index}_delay]]
      set chain [lreplace $chain 0 0 $cell]
      set ::made_cells [lreplace $::made_cells [lsearch -exact $::made_cells $first] \
        [lsearch -exact $::made_cells $first] $cell]
      estimate_parasitics -placement
      break
    }
    set chain [lrange $chain 1 end]
    set ::made_cells [lsearch -all -inline -not -exact $::made_cells $first]
    lassign [list $trial_slow $trial_fast] slow fast
  }

  # Delay cells while the leaf is early at both corners and each one
  # lowers its error
  while {$slow < -4.0 && $fast < -4.0 && [llength $chain] < 12} {
    set cell [insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins [lindex $chain 0]/A] \
      -location $location -buffer_name leaf_${index}_delay -net_name leaf_${index}_delay]
    estimate_parasitics -placement
    lassign [leaf_errors $pin_names $clock $group] trial_slow trial_fast
    if {max(abs($trial_slow), abs($trial_fast)) >= max(abs($slow), abs($fast))} {
      remove_chain [list [get_full_name $cell]]
      estimate_parasitics -placement
      break
    }
    set chain [linsert $chain 0 [get_full_name $cell]]
    lappend ::made_cells [get_full_name $cell]
    lassign [list $trial_slow $trial_fast] slow fast
  }

  size_chain $chain $driver $pin_names $clock $group 2

  # One delay cell more, where that lowers the error at either corner
  set cost [leaf_cost $pin_names $clock $group $chain]
  if {$cost > 3.0 && [llength $chain] < 12} {
    set masters [lmap name $chain {[[$block findInst $name] getMaster] getName}]
    set cell [get_full_name [insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins [lindex $chain 0]/A] \
      -location $location -buffer_name leaf_${index}_delay -net_name leaf_${index}_delay]]
    set trial [linsert $chain 0 $cell]
    estimate_parasitics -placement
    size_chain $trial $driver $pin_names $clock $group 1
    if {[leaf_cost $pin_names $clock $group $trial] < $cost - 0.5} {
      set chain $trial
      lappend ::made_cells $cell
    } else {
      remove_chain [list $cell]
      foreach name $chain master $masters {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
      }
      estimate_parasitics -placement
    }
  }
  concat [leaf_errors $pin_names $clock $group] [cells_slew $chain]
}

# Each cell of a leaf takes, in turn, the size and flavour of least cost
proc size_chain {chain driver pin_names clock group passes} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach name $chain {
      set inst [$block findInst $name]
      set sizes [expr {$name eq $driver ? $::driver_cells : $::trim_cells}]
      set choice [list [leaf_cost $pin_names $clock $group $chain] [[$inst getMaster] getName]]
      foreach cell $sizes {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set cost [leaf_cost $pin_names $clock $group $chain]
        if {$cost < [lindex $choice 0] - 0.05} {
          set choice [list $cost $cell]
        }
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
      estimate_parasitics -placement
    }
  }
}

# ============================================================================
# Leaves
# ============================================================================

proc plain_name {name} {
  regsub -all {[./]} [string map {\\ ""} $name] {}
}

set leaves_todo {}
foreach entry $::macro_clock_pins {
  lassign $entry instance pin root
  set name [plain_name $instance/$pin]
  set group ""
  foreach {candidate ss tt ff patterns} $::schedule {
    foreach pattern $patterns {
      if {[string match [plain_name $pattern] $name]} {
        set group $candidate
      }
    }
  }
  if {$group eq ""} {
    error "cts_post.tcl: $instance/$pin belongs to no group of the schedule"
  }
  lappend leaves_todo [list [plan_of $group SS] $group $root $instance $pin]
}

set leaves {}
set leaf_index 0
set ::advanced_gates {}

# Early groups first: a gate moved up for its read clocks leaves the later
# groups deeper nets to tap.
foreach todo [lsort -real -index 0 $leaves_todo] {
  lassign $todo offset group root instance pin
  set pin_names [list $instance/$pin]
  # A leaf gate sits in its pin's leaf, between the trunk and the leaf
  # driver, so that the delay cells and the driver run only when it opens.
  # It takes the fast flavour, since it adds its delay to a leaf that must
  # arrive early.
  set leaf_gate ""
  set gate_delay 0.0
  if {[dict exists $::leaf_gates $root]} {
    lassign [dict get $::leaf_gates $root] leaf_gate root
    [$block findInst $leaf_gate] swapMaster [$db findMaster $::leaf_gate_cell]
    set gate_delay 15.0
  }
  set root_net [$block findNet $root]
  if {$root_net eq "NULL"} {
    error "cts_post.tcl: root net $root of $group is gone"
  }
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
  # A gated root now feeds its head cell, whose net the leaf taps.
  set gate_driver [driver_of $root_net]
  if {$gate_driver ne "NULL" && [dict exists $::gate_head [[$gate_driver getInst] getName]]} {
    set gate_inst [$gate_driver getInst]
    set head [$block findInst [dict get $::gate_head [$gate_inst getName]]]
    set root_net [[driver_of_inst $head] getNet]
  } else {
    set gate_inst ""
  }
  set iterm [[$block findInst $instance] findITerm $pin]
  lassign [location $iterm] pin_x pin_y
  set at [list [expr {$pin_x + $::leaf_offset_x}] $pin_y]
  puts "Clock: leaf $leaf_index, $group on [$root_net getName]: $pin_names"

  # Tap: the latest tree net whose arrival leaves room for the trunk and
  # one delay cell
  set target_clock [expr {[dict get $::clock_means $clock] + $offset}]
  set best ""
  foreach entry [tree_nets $root_net] {
    lassign $entry net parent
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set reach [distance [source_location $net] $at]
    set room [expr {$target_clock - [arrival [iterm_pin $driver]] - 45.0 - $gate_delay - 0.5 * $reach}]
    if {$room < 0} {
      continue
    }
    set cost [expr {$room + 0.1 * $reach}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $parent]
    }
  }
  if {$best eq ""} {
    puts [format "Clock: no net below %s arrives before %.1f ps, the leaf hangs on the first" [$root_net getName] $target_clock]
    foreach entry [tree_nets $root_net] {
      if {$best eq "" && [driver_of [lindex $entry 0]] ne "NULL"} {
        set best [list 0.0 {*}$entry]
      }
    }
  }
  lassign $best cost tap parent

  if {$leaf_gate ne ""} {
    set gate [$block findInst $leaf_gate]
    [$gate findITerm CLK] connect $tap
    $gate setLocation [ord::microns_to_dbu [lindex $at 0]] [ord::microns_to_dbu [lindex $at 1]]
  } else {
    $iterm connect $tap
  }
  set driver [insert_buffer -buffer_cell $::leaf_driver -load_pins [get_pins $pin_names] \
    -location $at -buffer_name leaf_${leaf_index}_driver -net_name leaf_${leaf_index}_clock]
  set driver_name [get_full_name $driver]
  if {$leaf_gate ne ""} {
    set trunk_load [get_pins $leaf_gate/CLK]
    lappend ::made_cells $leaf_gate
  } else {
    set trunk_load [get_pins $driver_name/A]
  }
  set trunk [build_trunk $tap $trunk_load $at leaf_${leaf_index}]
  set with_tap [expr {[llength $trunk] && [string match *_tap* [lindex $trunk 0]]}]
  estimate_parasitics -placement
  set reached [leaf_arrival $pin_names]

  # Move the tap up the tree while the leaf lands late. A rebuilt trunk
  # can land later than the moved one, so the move is tried again.
  for {set round 0} {$round < 4} {incr round} {
    while {$reached > $target_clock + $tolerance && $parent ne "NULL" && $with_tap} {
      if {[driver_of $parent] eq "NULL"} {
        break
      }
      set tap $parent
      set parent "NULL"
      foreach entry [tree_nets $root_net] {
        if {[lindex $entry 0] eq $tap} {
          set parent [lindex $entry 1]
        }
      }
      move_trunk $trunk $tap $at
      estimate_parasitics -placement
      set reached [leaf_arrival $pin_names]
      set moved 1
    }
    if {![info exists moved]} {
      break
    }
    remove_chain $trunk
    set trunk [build_trunk $tap $trunk_load $at leaf_${leaf_index}]
    set with_tap [expr {[llength $trunk] && [string match *_tap* [lindex $trunk 0]]}]
    estimate_parasitics -placement
    set reached [leaf_arrival $pin_names]
    unset moved
  }

  # A leaf that is still late behind a clock gate moves the gate up the
  # tree, and its registers get the time back behind the gate.
  if {$reached > $target_clock + $tolerance && $gate_inst ne "" && $offset < 0
      && [$gate_inst getName] ni $::advanced_gates} {
    lappend ::advanced_gates [$gate_inst getName]
    advance_gate $gate_inst [expr {$reached - $target_clock + $::gate_margin}]
    estimate_parasitics -placement
    set reached [leaf_arrival $pin_names]
  }

  # A clk_dram leaf that is still late on the clock's first net delays the
  # rest of that clock instead.
  if {$reached > $target_clock + $tolerance && $gate_inst eq "" && $clock eq "clk_dram"
      && [string match *_pin* [[[driver_of $tap] getInst] getName]]} {
    delay_domain $tap [expr {$reached - $target_clock}]
    dict set ::clock_means $clock [register_mean $clock]
    dict set ::fast_means $clock [register_mean $clock min]
    estimate_parasitics -placement
  }

  lappend ::made_cells $driver_name {*}$trunk
  lassign [tune_leaf $leaf_index $pin_names $driver_name $clock $group $at] slow fast slew
  lappend leaves [list $leaf_index $clock $group $pin_names $driver_name $at]
  puts [format "Clock: leaf %d, tap %s, %+.1f ps off plan at the slow corner, %+.1f ps at the fast, slew %.1f ps" \
    $leaf_index [$tap getName] $slow $fast $slew]
  incr leaf_index
}

# A macro gate that no read leaf moved up still carries its head cell's
# delay to its registers. It moves up by that much, and its leaves, now
# early, take delay cells in the rounds below.
foreach gate [dict keys $::gate_before] {
  if {$gate in $::advanced_gates} {
    continue
  }
  set inst [$block findInst $gate]
  set head [$block findInst [dict get $::gate_head $gate]]
  set loads {}
  foreach iterm [[[driver_of_inst $head] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match leaf_* [[$iterm getInst] getName]]} {
      lappend loads [iterm_pin $iterm]
    }
  }
  set late [expr {[mean [lmap pin $loads {arrival $pin}]] - [dict get $::gate_before $gate]}]
  if {$late > $tolerance} {
    lappend ::advanced_gates $gate
    advance_gate $inst $late
    estimate_parasitics -placement
  }
}

# The new cells take legal places, which can be some way off where they
# were put beside a macro, and every leaf is tuned again there and against
# the registers' new means.
detailed_placement
estimate_parasitics -placement
for {set round 0} {$round < 2} {incr round} {
  foreach clock [dict keys $::clock_means] {
    dict set ::clock_means $clock [register_mean $clock]
    dict set ::fast_means $clock [register_mean $clock min]
  }
  foreach leaf $leaves {
    lassign $leaf index clock group pin_names driver location
    lassign [tune_leaf $index $pin_names $driver $clock $group $location] slow fast slew
    puts [format "Clock: leaf %d, %+.1f ps off plan at the slow corner, %+.1f ps at the fast, slew %.1f ps" \
      $index $slow $fast $slew]
  }
}

# Clock nets over the aim, with the cell that drives them
set over 0
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[llength [get_property $pin clocks]] && [get_property $pin slew_max] > $::slew_aim} {
    incr over
    if {$over <= 20} {
      puts [format "Clock: slew %.1f ps at %s" [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
}
puts "Clock: $over clock pins over the $::slew_aim ps aim"

# The leaves are built: repair keeps its hands off them. A leaf gate's
# output net is no tree net, so it is held as well, or repair would buffer
# it as a long wire.
set_dont_touch [get_cells $::made_cells]
dict for {gclk entry} $::leaf_gates {
  set_dont_touch [get_nets -of_objects [get_pins [lindex $entry 0]/GCLK]]
}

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
