# ============================================================================
# cell_targets.tcl
# Hold-buffer area, SLVT share, floorplan utilization, clock slew
# ============================================================================

# Inputs from the environment: CHECK_DB (.odb, or .def with CHECK_LEFS),
# CHECK_NETLIST (the synthesized netlist), CHECK_SDC, and for a clock slew
# limit CHECK_LIBS_SS, CHECK_LIBS_TT, CHECK_LIBS_FF with CHECK_SPEF or
# CHECK_RC, and CHECK_MODE (func or shift). CHECK_SELF_TEST=1 spoils a
# copy in memory, which must then miss.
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

# Hold repair names its buffers hold*. A delay cell (HB*) placed by any
# repair counts as well; synthesis's own delay cells do not.
proc hold_buffer {instance} {
  set name [lindex [split [$instance getName] ./] end]
  set repaired [expr {[$instance getSourceType] eq "TIMING"}]
  return [expr {[string match hold* $name]
                || ($repaired && [string match HB* [[$instance getMaster] getName]])}]
}

if {$self_test} {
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

set cell_count  0
set cell_area   0.0
set hold_count  0
set hold_area   0.0
set slvt_count  0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cell_count
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  if {[hold_buffer $instance]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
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

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($synth_cell_area + $macro_area) / $core_area}]
set low  [expr {$utilization_plan_pct - $utilization_window}]
set high [expr {$utilization_plan_pct + $utilization_window}]
puts [format "%-28s %14.1f %14.1f %10.2f %10s  %s" "utilization at floorplan" \
  [expr {$synth_cell_area + $macro_area}] $core_area $utilization "$low..$high" \
  [verdict [expr {$utilization >= $low && $utilization <= $high}]]]
puts [format "  synthesized cells %.1f um2, macros %.1f um2, core %.1f um2" \
  $synth_cell_area $macro_area $core_area]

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
  foreach pin [get_pins -of_objects [get_cells *]] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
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
}

puts ""
if {$self_test} {
  if {$misses >= 3} {
    puts "cell_targets self-test: PASS ($misses misses found)"
    exit 0
  }
  puts "cell_targets self-test: FAIL (only $misses misses found)"
  exit 1
}
if {$misses > 0} {
  puts "cell_targets: FAIL ($misses misses)"
  exit 1
}
puts "cell_targets: PASS"
exit 0
