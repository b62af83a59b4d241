# ============================================================================
# clock_targets.tcl
# Insertion delay, skew and scheduled offsets per corner
# ============================================================================

# Inputs from the environment: CHECK_DB (.odb, or .def with CHECK_LEFS),
# CHECK_CORNER (SS, TT or FF), CHECK_LIBS, CHECK_SDC, and CHECK_SPEF or else
# CHECK_RC for placement parasitics. Exit 1 on a miss, 2 when the check
# cannot run.

proc fail_to_run {message} {
  puts "clock_targets: cannot run: $message"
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

# ============================================================================
# Targets and the written schedule
# ============================================================================

set insertion_limit 350.0
set skew_limit      80.0
set offset_window   15.0
set offset_limit    120.0
set clocks          {clk_core clk_dram}

# Planned offsets in ps from the mean register arrival of the clock, at
# SS, TT and FF.
#  group          clock     sinks  SS    TT    FF    pins
set schedule {
  sketch_read     clk_core  8      -60   -49   -42   {u_row*/u_ram*/u_macro/rclk}
  sketch_write    clk_core  8      +10   +6    +4    {u_row*/u_ram*/u_macro/wclk}
  media_core      clk_core  6      -40   -29   -24   {u_flash/u_page_ram*/u_macro/clk
                                                      u_staging/u_out_ram*/u_macro/rclk
                                                      u_staging/u_in_ram*/u_macro/wclk}
  media_dram      clk_dram  4      -40   -30   -25   {u_staging/u_out_ram*/u_macro/wclk
                                                      u_staging/u_in_ram*/u_macro/rclk}
}

set corner [string toupper [env_value CHECK_CORNER]]
set column [lsearch {SS TT FF} $corner]
if {$column < 0} {
  fail_to_run "corner $corner is not SS, TT or FF"
}

# ============================================================================
# Design and timing
# ============================================================================

foreach lib [env_value CHECK_LIBS] {
  read_liberty $lib
}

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

# The SDC is read as before the tree, since its port budgets then skip a
# search of every register that changes no clock arrival. Its ideal macro
# latencies are taken off again for the propagated clocks.
set ::SIGNOFF_MODE func
read_sdc [env_value CHECK_SDC]
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    unset_clock_latency [get_pins -of_objects [get_cells [$instance getName]]]
  }
}
set_propagated_clock [all_clocks]

set spef [env_value CHECK_SPEF none]
if {$spef ne "none"} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  source [env_value CHECK_RC]
  # Clock nets are routed on M5 and above, as the layout flow estimates them.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ============================================================================
# Sinks
# ============================================================================

proc plain_name {name} {
  return [regsub -all {[./]} [string map {\\ ""} $name] /]
}

# Registers come from the timer. A macro with two clock pins shows only one
# there, so its pins are taken where a clock reaches them.
set sinks {}
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend sinks [list $clock register $pin]
    }
  }
}

foreach instance [[ord::get_db_block] getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$instance getName]]] {
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] != 1} {
      continue
    }
    set clock [get_name $pin_clocks]
    if {$clock ni $clocks} {
      continue
    }
    set group ungrouped
    set name [plain_name [get_full_name $pin]]
    foreach {schedule_group schedule_clock count ss tt ff patterns} $schedule {
      foreach pattern $patterns {
        if {$schedule_clock eq $clock && [string match $pattern $name]} {
          set group $schedule_group
        }
      }
    }
    lappend sinks [list $clock $group $pin]
  }
}

proc arrivals {} {
  set values {}
  foreach sink $::sinks {
    lappend values [get_property [lindex $sink 2] arrival_max_rise]
  }
  return $values
}

# Insertion as timed for setup, with the SDC's derates; offsets and skew
# from the nominal tree.
set late_arrivals [arrivals]

# Insertion counts from the clock pin with the delay of the pin's own driver
# in the constraints, up to the first cell on the pin's net, which the
# driver column gives.
set pin_arrivals {}
foreach clock $clocks {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $clock] -filter "direction == input"]
  if {[llength $loads] == 0} {
    fail_to_run "no cell on the net of the $clock pin"
  }
  set first 0.0
  foreach load $loads {
    set first [expr {max($first, [get_property $load arrival_max_rise])}]
  }
  dict set pin_arrivals $clock $first
}
unset_timing_derate
set nominal_arrivals [arrivals]

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# ============================================================================
# Figures
# ============================================================================

set misses 0
proc verdict {pass} {
  if {$pass} {
    return pass
  }
  incr ::misses
  return MISS
}

puts ""
puts "Clock targets at $corner, $parasitics, [file tail $database]"
puts ""
puts [format "%-10s %7s %10s %10s %10s %8s  %s" clock sinks registers driver insertion limit result]

set register_mean {}
foreach clock $clocks {
  set latest 0.0
  set count 0
  set register_arrivals {}
  foreach sink $sinks late $late_arrivals nominal $nominal_arrivals {
    lassign $sink sink_clock group
    if {$sink_clock ne $clock} {
      continue
    }
    incr count
    set latest [expr {max($latest, $late)}]
    if {$group eq "register"} {
      lappend register_arrivals $nominal
    }
  }
  if {[llength $register_arrivals] == 0} {
    fail_to_run "no registers on $clock"
  }
  dict set register_mean $clock [mean $register_arrivals]
  set insertion $latest
  puts [format "%-10s %7d %10d %10.1f %10.1f %8.1f  %s" $clock $count [llength $register_arrivals] \
    [dict get $pin_arrivals $clock] $insertion $insertion_limit [verdict [expr {$insertion <= $insertion_limit}]]]
}

# Group means, for information: the target holds at each sink.
puts ""
puts [format "%-14s %-10s %5s %7s %9s %7s" group clock sinks plan mean error]

set planned {register 0.0}
foreach {group clock count ss tt ff patterns} $schedule {
  set plan [expr {double([lindex [list $ss $tt $ff] $column])}]
  dict set planned $group $plan
  set group_arrivals {}
  foreach sink $sinks nominal $nominal_arrivals {
    if {[lindex $sink 1] eq $group} {
      lappend group_arrivals $nominal
    }
  }
  if {[llength $group_arrivals] != $count} {
    incr misses
    puts [format "%-14s %-10s %5d   expected %d sinks  MISS" $group $clock [llength $group_arrivals] $count]
    continue
  }
  set realized [expr {[mean $group_arrivals] - [dict get $register_mean $clock]}]
  puts [format "%-14s %-10s %5d %+7.1f %+9.1f %+7.1f" $group $clock $count $plan $realized \
    [expr {$realized - $plan}]]
}

foreach sink $sinks {
  if {[lindex $sink 1] eq "ungrouped"} {
    incr misses
    puts "macro clock pin [get_full_name [lindex $sink 2]] belongs to no group of the schedule: MISS"
  }
}

# Each sink with a scheduled offset against its group's plan
puts ""
puts [format "%-44s %-14s %7s %9s %7s  %s" "sink" group plan offset error result]
set worst {0.0 ""}
foreach sink $sinks nominal $nominal_arrivals {
  lassign $sink clock group pin
  if {$group in {register ungrouped}} {
    continue
  }
  set plan [dict get $planned $group]
  set offset [expr {$nominal - [dict get $register_mean $clock]}]
  set error [expr {$offset - $plan}]
  if {abs($error) >= abs([lindex $worst 0])} {
    set worst [list $error [get_full_name $pin]]
  }
  set pass [expr {abs($error) <= $offset_window && abs($offset) <= $offset_limit}]
  puts [format "%-44s %-14s %+7.1f %+9.1f %+7.1f  %s" [get_full_name $pin] $group $plan $offset $error \
    [verdict $pass]]
}
puts [format "worst sink error %+.1f ps at %s, window %.1f ps" {*}$worst $offset_window]

# Skew outside the schedule: each sink's arrival less its group's offset
puts ""
puts [format "%-10s %7s %7s %8s  %-40s %-40s %s" clock skew limit result earliest latest ""]
foreach clock $clocks {
  set earliest {}
  set latest {}
  foreach sink $sinks nominal $nominal_arrivals {
    lassign $sink sink_clock group pin
    if {$sink_clock ne $clock} {
      continue
    }
    set adjusted [expr {$nominal - [dict get $planned $group]}]
    if {$earliest eq "" || $adjusted < [lindex $earliest 0]} {
      set earliest [list $adjusted [get_full_name $pin]]
    }
    if {$latest eq "" || $adjusted > [lindex $latest 0]} {
      set latest [list $adjusted [get_full_name $pin]]
    }
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "%-10s %7.1f %7.1f %8s  %-40s %-40s" $clock $skew $skew_limit \
    [verdict [expr {$skew <= $skew_limit}]] \
    "[lindex $earliest 1] [format %.1f [lindex $earliest 0]]" \
    "[lindex $latest 1] [format %.1f [lindex $latest 0]]"]
}

puts ""
if {$misses > 0} {
  puts "clock_targets $corner: FAIL ($misses misses)"
  exit 1
}
puts "clock_targets $corner: PASS"
exit 0
