# ============================================================================
# backend_report.tcl
# Stage figures and repair steps of the layout hooks
# ============================================================================

# Sourced by the stage hooks. Each figure line starts with "Figure:" so that
# the run record can collect them from the logs.

proc backend_timing_report {stage} {
  foreach corner $::env(CORNERS) {
    foreach {delay label} {max setup min hold} {
      set worst {}
      set total {}
      set count {}
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set clock [get_name [get_property $path endpoint_clock]]
        if {$clock eq ""} {
          set clock unclocked
        }
        set slack [get_property $path slack]
        dict set worst $clock [expr {[dict exists $worst $clock] ? min([dict get $worst $clock], $slack) : $slack}]
        dict set total $clock [expr {[dict exists $total $clock] ? [dict get $total $clock] + $slack : $slack}]
        dict incr count $clock
      }
      # Worst slack of each clock where none fails
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
                      -endpoint_path_count 1] {
        set clock [get_name [get_property $path endpoint_clock]]
        if {$clock ne "" && ![dict exists $worst $clock]} {
          dict set worst $clock [get_property $path slack]
          dict set total $clock 0.0
          dict set count $clock 0
        }
      }
      foreach clock [lsort [dict keys $worst]] {
        puts [format "Figure: %-6s %-5s %-5s %-9s WNS %8.1f ps  TNS %10.1f ps  %6d endpoints" $stage \
          $corner $label $clock [dict get $worst $clock] [dict get $total $clock] [dict get $count $clock]]
      }
    }
  }
}

# Register clock arrival at the slow corner, derates included, and its
# spread, per clock
proc backend_clock_report {stage} {
  foreach clock [all_clocks] {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      lappend values [get_property $pin arrival_max_rise]
    }
    if {![llength $values]} {
      continue
    }
    set values [lsort -real $values]
    puts [format "Figure: %-6s clock %-9s %5d registers, arrival %.1f to %.1f ps, mean %.1f, spread %.1f" \
      $stage [get_name $clock] [llength $values] [lindex $values 0] [lindex $values end] \
      [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
}

# Cells that hold repair added, listed by name in RESULTS_DIR by stage
proc backend_hold_report {stage} {
  set names {}
  foreach file [glob -nocomplain $::env(RESULTS_DIR)/*_hold_cells.txt] {
    set channel [open $file]
    lappend names {*}[split [string trim [read $channel]] \n]
    close $channel
  }
  set count 0
  set area 0.0
  set cell_area 0.0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts [format "Figure: %-6s hold cells %d, %.1f um2, %.2f%% of %.1f um2 standard-cell area" \
    $stage $count $area [expr {100.0 * $area / max($cell_area, 1.0)}] $cell_area]
}

# Writes the cells made since a list of names was taken as the hold cells
# of a stage, to a file in RESULTS_DIR or at a full path
proc backend_note_new_cells {before list} {
  set known {}
  foreach name $before {
    dict set known $name 1
  }
  set channel [open [file join $::env(RESULTS_DIR) $list] w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getName]]} {
      puts $channel [$inst getName]
    }
  }
  close $channel
}

proc backend_instance_names {} {
  lmap inst [[ord::get_db_block] getInsts] {$inst getName}
}

# Buffers and inverters between the ports and the logic stay through
# repair, which would otherwise take them out where they cost setup time.
proc backend_keep_port_buffers {} {
  set kept {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
        lappend kept [$inst getName]
      }
    }
  }
  if {[llength $kept]} {
    set_dont_touch [get_cells $kept]
  }
  puts "Figure: [llength $kept] port buffers kept"
}

# Timing repair with the flow's margins and limits, in ps
proc backend_repair_timing {args} {
  set options {}
  foreach {variable option} {SETUP_SLACK_MARGIN -setup_margin HOLD_SLACK_MARGIN -hold_margin
                             TNS_END_PERCENT -repair_tns} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend options $option $::env($variable)
    }
  }
  foreach {variable option} {SKIP_PIN_SWAP -skip_pin_swap SKIP_GATE_CLONING -skip_gate_cloning
                             SKIP_BUFFER_REMOVAL -skip_buffer_removal} {
    if {[info exists ::env($variable)] && $::env($variable) eq "1"} {
      lappend options $option
    }
  }
  puts "repair_timing $options $args"
  repair_timing {*}$options {*}$args -verbose
}

proc backend_repair_design {} {
  set options {}
  foreach {variable option} {CAP_MARGIN -cap_margin SLEW_MARGIN -slew_margin} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend options $option $::env($variable)
    }
  }
  repair_design {*}$options -verbose
}
