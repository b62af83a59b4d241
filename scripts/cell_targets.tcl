# ============================================================================
# cell_targets.tcl
# Hold-buffer area, SLVT share, floorplan utilization, clock slew
# ============================================================================

# Inputs from the environment: CHECK_DB (.odb, or .def with CHECK_LEFS),
# CHECK_NETLIST (the synthesized netlist), CHECK_SDC, and for a clock slew
# limit CHECK_LIBS_SS, CHECK_LIBS_TT, CHECK_LIBS_FF with CHECK_SPEF or
# CHECK_RC, and CHECK_MODE (func or shift). CHECK_HOLD_LISTS names the hold
# repair's lists, by default every *_hold_cells.txt beside CHECK_DB.
# CHECK_SELF_TEST=1 spoils a copy in memory, which must then miss.
# Exit 1 on a miss, 2 when the check cannot run.

proc fail_to_run {message} {
  puts "cell_targets: cannot run: $message"
  exit 2
}

proc env_value {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail_to_run "$name is not set"
  }
  return $default
}

set hold_limit_pct        10.0
set slvt_limit_pct        32.0
set utilization_plan_pct  56.0
set utilization_window    1.0
set self_test [expr {[env_value CHECK_SELF_TEST 0] == 1}]

# ============================================================================
# Design
# ============================================================================

set database [env_value CHECK_DB]
if {![file exists $database]} {
  fail_to_run "$database not found"
}
if {[file extension $database] eq ".def"} {
  foreach lef [env_value CHECK_LEFS] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Taps, fill and decap have no function and count in no figure.
proc physical_only {master} {
  set type [$master getType]
  set name [$master getName]
  return [expr {[string match CORE_WELLTAP* $type] || [string match CORE_SPACER* $type]
                || [string match ENDCAP* $type] || [string match -nocase *TAPCELL* $name]
                || [string match -nocase *FILLER* $name] || [string match -nocase *DECAP* $name]}]
}

# Hold repair names its buffers holdN and lists them in *_hold_cells.txt
# beside the layout. A delay cell (HB*) placed by any repair counts as well;
# synthesis's own delay cells do not.
set hold_listed [dict create]
set hold_lists [env_value CHECK_HOLD_LISTS none]
if {$hold_lists eq "none"} {
  set hold_lists [glob -nocomplain [file join [file dirname $database] *_hold_cells.txt]]
}
foreach list_file $hold_lists {
  set channel [open $list_file]
  foreach name [split [read $channel] \n] {
    if {[string trim $name] ne ""} {
      dict set hold_listed [string trim $name] 1
    }
  }
  close $channel
}

proc hold_buffer {instance} {
  set name [$instance getName]
  set leaf [lindex [split $name ./] end]
  set repaired [expr {[$instance getSourceType] eq "TIMING"}]
  return [expr {[dict exists $::hold_listed $name] || [regexp {^hold[0-9]+$} $leaf]
                || ($repaired && [string match HB* [[$instance getMaster] getName]])}]
}

# ============================================================================
# Spare cells
# ============================================================================

# A spare waits while every input but CLK is on a net of its own group's tie
# cells, and a tie cell while only waiting spares of its group load it. Only
# waiting spares are left out, so a spare that a fix uses counts as any cell.
set spare_pattern {^spare_g([0-9][0-9])_(inv[01]|buf[24]|nand[01]|nor[01]|aoi|oai|xor|flop[01]|tiehi|tielo)$}
set waiting [dict create]
set in_use {}

proc spare_census {} {
  set tie_nets [dict create]
  set ties {}
  set others {}
  foreach instance [$::block getInsts] {
    set name [$instance getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {[regexp $::spare_pattern $name -> group role] && $role in {tielo tiehi}} {
      set pin    [expr {$role eq "tielo" ? "L" : "H"}]
      set prefix [expr {$role eq "tielo" ? "TIELO" : "TIEHI"}]
      set iterm [$instance findITerm $pin]
      if {[string match $prefix* [[$instance getMaster] getName]] && $iterm ne "NULL"
          && [$iterm getNet] ne "NULL"} {
        dict lappend tie_nets $group [[$iterm getNet] getName]
      }
      lappend ties [list $instance $group]
    } else {
      lappend others $instance
    }
  }

  set ::waiting [dict create]
  set ::in_use {}
  foreach instance $others {
    set name [$instance getName]
    set tied [regexp $::spare_pattern $name -> group]
    set inputs 0
    foreach iterm [$instance getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      incr inputs
      set net [$iterm getNet]
      if {!$tied || $net eq "NULL" || ![dict exists $tie_nets $group]
          || [$net getName] ni [dict get $tie_nets $group]} {
        set tied 0
      }
    }
    if {$tied && $inputs > 0} {
      dict set ::waiting $name 1
    } else {
      lappend ::in_use $name
    }
  }

  foreach pair $ties {
    lassign $pair instance group
    set tied 1
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set tied 0
      }
      foreach load [$net getITerms] {
        set load_name [[$load getInst] getName]
        if {$load_name ne [$instance getName] && (![dict exists $::waiting $load_name]
            || ![regexp $::spare_pattern $load_name -> load_group] || $load_group ne $group)} {
          set tied 0
        }
      }
    }
    if {$tied} {
      dict set ::waiting [$instance getName] 1
    } else {
      lappend ::in_use [$instance getName]
    }
  }
  set ::in_use [lsort $::in_use]
}

proc spare_lines {} {
  set groups [dict create]
  foreach name [dict keys $::waiting] {
    regexp $::spare_pattern $name -> group
    dict set groups $group 1
  }
  set count [dict size $groups]
  set lines [list [format "spares left out: %d group%s, %d cells (waiting)" $count \
    [expr {$count == 1 ? "" : "s"}] [dict size $::waiting]]]
  if {[llength $::in_use] > 0} {
    lappend lines "spares in use: [llength $::in_use] ([join $::in_use {, }])"
  }
  return $lines
}

# ============================================================================
# Cell counts
# ============================================================================

proc count_cells {} {
  set counts [dict create cells 0 area 0.0 hold_cells 0 hold_area 0.0 hold_listed 0 slvt 0]
  foreach instance [$::block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [physical_only $master] || [dict exists $::waiting [$instance getName]]} {
      continue
    }
    set area [area_um2 $master]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[hold_buffer $instance]} {
      dict incr counts hold_cells
      dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
      if {[dict exists $::hold_listed [$instance getName]]} {
        dict incr counts hold_listed
      }
    }
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
    }
  }
  return $counts
}

# A group is put into the design in memory and checked as it waits, then
# with two buffers and a named-only NAND in use, one buffer a listed hold
# buffer. A waiting inverter is listed as well and must not count.
proc spare_self_test {} {
  set roles {inv0 INVx1 inv1 INVx1 buf2 BUFx2 buf4 BUFx4 nand0 NAND2x1 nand1 NAND2x1
             nor0 NOR2x1 nor1 NOR2x1 aoi AOI22x1 oai OAI22x1 xor XOR2x1
             flop0 SDFHx1 flop1 SDFHx1 tiehi TIEHIx1 tielo TIELOx1}
  set functional [[$::block findBTerm rst_core_n] getNet]
  set clock [[$::block findBTerm clk_core] getNet]

  spare_census
  set before [count_cells]
  set waiting_before [dict size $::waiting]

  set low  [odb::dbNet_create $::block spare_g99_lo]
  set high [odb::dbNet_create $::block spare_g99_hi]
  set planted {}
  foreach {role master} $roles {
    set instance [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_R] spare_g99_$role]
    lappend planted $instance
    foreach iterm [$instance getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock
      } elseif {$pin eq "L"} {
        $iterm connect $low
      } elseif {$pin eq "H"} {
        $iterm connect $high
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  set group_size [llength $planted]

  spare_census
  set counts [count_cells]
  set cases {}
  lappend cases "a waiting group is left out" [expr {
    [dict size $::waiting] == $waiting_before + $group_size
    && [dict get $counts cells] == [dict get $before cells]
    && [dict get $counts hold_cells] == [dict get $before hold_cells]}]

  foreach role {buf2 buf4} {
    set iterm [[$::block findInst spare_g99_$role] findITerm A]
    $iterm disconnect
    $iterm connect $functional
  }
  set nand [odb::dbInst_create $::block [$::db findMaster NAND2x1_ASAP7_75t_R] spare_g98_nand0]
  lappend planted $nand
  foreach pin {A B} {
    [$nand findITerm $pin] connect $functional
  }
  dict set ::hold_listed spare_g99_buf2 1
  dict set ::hold_listed spare_g99_inv0 1

  spare_census
  set counts [count_cells]
  set buf2_area [area_um2 [$::db findMaster BUFx2_ASAP7_75t_R]]
  lappend cases "spares in use are counted as cells" [expr {
    [dict get $counts cells] == [dict get $before cells] + 3
    && [lsort $::in_use] eq [lsort {spare_g98_nand0 spare_g99_buf2 spare_g99_buf4}]
    && [dict size $::waiting] == $waiting_before + $group_size - 2}]
  lappend cases "a used spare hold buffer is a hold buffer" [expr {
    [dict get $counts hold_cells] == [dict get $before hold_cells] + 1
    && abs([dict get $counts hold_area] - [dict get $before hold_area] - $buf2_area) < 1e-6}]
  foreach line [spare_lines] {
    puts "  $line"
  }

  set wrong 0
  foreach {case passed} $cases {
    puts [format "  spare case: %-44s %s" $case [expr {$passed ? "pass" : "WRONG"}]]
    incr wrong [expr {!$passed}]
  }

  foreach instance $planted {
    odb::dbInst_destroy $instance
  }
  odb::dbNet_destroy $low
  odb::dbNet_destroy $high
  dict unset ::hold_listed spare_g99_buf2
  dict unset ::hold_listed spare_g99_inv0
  return $wrong
}

set spare_wrong 0
if {$self_test} {
  puts "Self-test: spare cells"
  set spare_wrong [spare_self_test]

  # Swap three cells in five to SLVT, and add hold buffers of 12% of the area.
  set index 0
  set added_area 0.0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    set added_area [expr {$added_area + 0.12 * [area_um2 $master]}]
    if {[incr index] % 5 < 3 && [regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
      set slvt [$db findMaster ${stem}SL]
      if {$slvt ne "NULL"} {
        $instance swapMaster $slvt
      }
    }
  }
  set hold_master [$db findMaster HB1xp67_ASAP7_75t_R]
  for {set count 0} {$count * [area_um2 $hold_master] < $added_area} {incr count} {
    odb::dbInst_create $block $hold_master hold_self_test_$count
  }
  puts "Self-test: the design is spoiled in memory, and every figure below must miss."
}

# ============================================================================
# Hold buffers and SLVT
# ============================================================================

spare_census
set counts [count_cells]
set cell_count [dict get $counts cells]
set cell_area  [dict get $counts area]
set hold_count [dict get $counts hold_cells]
set hold_area  [dict get $counts hold_area]
set slvt_count [dict get $counts slvt]
if {$cell_count == 0} {
  fail_to_run "no standard cells in $database"
}

set misses 0
proc verdict {pass} {
  if {$pass} {
    return pass
  }
  incr ::misses
  return MISS
}

set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]

puts ""
puts "Cell targets on [file tail $database]"
puts ""
puts [format "%-28s %14s %14s %10s %10s  %s" figure measured "of" percent limit result]
puts [format "%-28s %14.1f %14.1f %10.2f %10s  %s" "hold buffers (um2)" $hold_area $cell_area \
  $hold_pct "< $hold_limit_pct" [verdict [expr {$hold_pct < $hold_limit_pct}]]]
puts [format "%-28s %14d %14d %10.2f %10s  %s" "SLVT cells" $slvt_count $cell_count \
  $slvt_pct "<= $slvt_limit_pct" [verdict [expr {$slvt_pct <= $slvt_limit_pct}]]]
puts [format "  %d hold buffers, %d of them in the hold repair's lists" $hold_count \
  [dict get $counts hold_listed]]
foreach line [spare_lines] {
  puts "  $line"
}

# ============================================================================
# Utilization at floorplan
# ============================================================================

# Synthesized standard-cell area, taken from the netlist's instances by the
# LEF size of each master, plus the macros, over the core.
set netlist [env_value CHECK_NETLIST]
if {![file exists $netlist]} {
  fail_to_run "$netlist not found"
}
set synth_cell_area 0.0
set macro_area 0.0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master_name]} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } else {
    set synth_cell_area [expr {$synth_cell_area + [area_um2 $master]}]
  }
}
close $channel
if {$self_test} {
  set synth_cell_area [expr {2.0 * $synth_cell_area}]
}

# Spares are not in the synthesized netlist. Every one counts, waiting or not.
set spare_area 0.0
set spare_count 0
foreach instance [$block getInsts] {
  if {[regexp $spare_pattern [$instance getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + [area_um2 [$instance getMaster]]}]
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($synth_cell_area + $spare_area + $macro_area) / $core_area}]
set low  [expr {$utilization_plan_pct - $utilization_window}]
set high [expr {$utilization_plan_pct + $utilization_window}]
puts [format "%-28s %14.1f %14.1f %10.2f %10s  %s" "utilization at floorplan" \
  [expr {$synth_cell_area + $spare_area + $macro_area}] $core_area $utilization "$low..$high" \
  [verdict [expr {$utilization >= $low && $utilization <= $high}]]]
puts [format "  synthesized cells %.1f um2, spares %.1f um2 (%d cells), macros %.1f um2, core %.1f um2" \
  $synth_cell_area $spare_area $spare_count $macro_area $core_area]

# ============================================================================
# Clock-pin slew
# ============================================================================

set sdc [env_value CHECK_SDC]
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
set slew_limit ""
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value]} {
    set slew_limit $value
  }
}

if {$slew_limit eq ""} {
  puts ""
  puts "clock-pin slew: SKIPPED, not passed: [file tail $sdc] sets no clock-path transition limit"
} else {
  # Every corner at once: the largest slew of the three must meet the limit.
  define_corners ss tt ff
  foreach corner {SS TT FF} {
    foreach lib [env_value CHECK_LIBS_$corner] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
  set ::SIGNOFF_MODE [env_value CHECK_MODE func]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set spef [env_value CHECK_SPEF none]
  if {$spef ne "none"} {
    read_spef $spef
  } else {
    source [env_value CHECK_RC]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  set worst 0.0
  set worst_pin ""
  set over 0
  set clock_pins 0
  set spare_pins 0
  # A waiting spare flop's clock pin is a sink of the tree, so its slew is
  # read like any other.
  foreach pin [get_pins -of_objects [get_cells *]] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    if {[dict size $waiting] > 0
        && [dict exists $waiting [get_full_name [get_cells -of_objects $pin]]]} {
      incr spare_pins
    }
    incr clock_pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      incr over
    }
  }
  puts [format "%-28s %14.1f %14d %10s %10s  %s" "clock-pin slew (ps)" $worst $clock_pins \
    "$over over" "<= $slew_limit" [verdict [expr {$over == 0 && $clock_pins > 0}]]]
  puts "  worst at $worst_pin, over SS, TT and FF, mode $::SIGNOFF_MODE"
  puts "  $spare_pins of them clock pins of waiting spares"
}

puts ""
if {$self_test} {
  if {$misses >= 3 && $spare_wrong == 0} {
    puts "cell_targets self-test: PASS ($misses misses found, spares counted as they should be)"
    exit 0
  }
  puts "cell_targets self-test: FAIL ($misses misses found, $spare_wrong spare cases wrong)"
  exit 1
}
if {$misses > 0} {
  puts "cell_targets: FAIL ($misses misses)"
  exit 1
}
puts "cell_targets: PASS"
exit 0
