# ============================================================================
# path_classes.tcl
# Setup slack of each path class of the speed grade's table, at one corner
# ============================================================================

# Inputs from the environment: CHECK_DB (.def with CHECK_LEFS), CHECK_LIBS,
# CHECK_SDC, CHECK_CORNER and CHECK_SPEF. With no CHECK_SPEF the design is
# taken as placed: ideal clocks with the written schedule of the constraints,
# and wires estimated from placement (CHECK_RC). The functional mode, the
# constraints' 5% derate. Prints one line a class: worst slack, failing
# endpoints and total negative slack, in ps. Exit 2 when a class finds no
# path or the figures cannot be made; exit 0 otherwise, since the figures
# are a record, not a verdict.

proc fail_to_run {message} {
  puts "path_classes: cannot run: $message"
  exit 2
}

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_to_run "$name is not set"
  }
  return $::env($name)
}

foreach lib [env_value CHECK_LIBS] {
  read_liberty $lib
}
foreach lef [env_value CHECK_LEFS] {
  read_lef $lef
}
set database [env_value CHECK_DB]
if {![file exists $database]} {
  fail_to_run "$database not found"
}
read_def $database
set ::SIGNOFF_MODE func
set routed [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
  read_sdc [env_value CHECK_SDC]
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
  set stage routed
} else {
  set ::clock_tree_built 0
  read_sdc [env_value CHECK_SDC]
  source [env_value CHECK_RC]
  estimate_parasitics -placement
  set stage placed
}

# ============================================================================
# Classes
# ============================================================================

set sketch  [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set staging [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
set pages   [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength $sketch] != 8 || [llength $staging] != 4 || [llength $pages] != 2} {
  fail_to_run "expected 8 sketch, 4 staging and 2 page macros"
}

proc macro_pins {macro patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet [get_full_name $macro]/$pattern] {
      lappend pins $pin
    }
  }
  return $pins
}

# Launch points that are registers: flop clock pins and macro clock pins
set register_starts [all_registers -clock_pins]
foreach macro [concat $sketch $staging $pages] {
  foreach pin [macro_pins $macro {clk rclk wclk}] {
    lappend register_starts $pin
  }
}

# Endpoints that belong to a class of their own
set special {}
set ::taken {}
set classes {}

# The counter loop of each sketch macro: its write inputs, captured by the
# late write clock
foreach macro $sketch {
  set pins [macro_pins $macro {wdata_in* wmask_in* waddr_in* wen_in}]
  set name [string map {u_ "" / . .u_macro ""} [get_full_name $macro]]
  lappend classes [list "loop $name" {} $pins]
  set special [concat $special $pins]
}

# Early-clocked sinks: sketch read address and enable, clock-gate enables,
# media macro inputs
set pins {}
foreach macro $sketch {
  set pins [concat $pins [macro_pins $macro {raddr_in* ren_in}]]
}
lappend classes [list "sketch read address and enable" {} $pins]
set special [concat $special $pins]

set pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == ENA"]
lappend classes [list "clock-gate enables" {} $pins]
set special [concat $special $pins]

set pins {}
foreach macro [concat $staging $pages] {
  set pins [concat $pins [macro_pins $macro {wen_in ren_in raddr_in* waddr_in* wdata_in* wmask_in*
                                              we_in ce_in addr_in* wd_in*}]]
}
lappend classes [list "media macro inputs" {} $pins]
set special [concat $special $pins]

# Ports by group, in and out
foreach group {host dir flash dram ring} {
  set inputs  [get_ports -quiet -filter "direction == input" ${group}_*]
  set outputs [get_ports -quiet -filter "direction == output" ${group}_*]
  lappend classes [list "$group inputs" $inputs {}]
  lappend classes [list "$group outputs" {} $outputs]
}

# Other paths between registers, by the capture clock
# Other paths between registers, by the capture clock. Endpoints of the
# classes above are left out of the figures, not of the search.
foreach pin $special {
  dict set ::taken [get_full_name $pin] 1
}
foreach clock {clk_core clk_dram clk_ring} {
  lappend classes [list "registers $clock" $register_starts [all_registers -data_pins -clock $clock] 1]
}

# ============================================================================
# Figures
# ============================================================================

# The worst path of the class, then every endpoint that fails. Slack comes
# from the timer in seconds.
proc class_figures {from to filter} {
  set args {-path_delay max -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack}
  if {[llength $from]} {
    lappend args -from $from
  }
  if {[llength $to]} {
    lappend args -to $to
  }
  set worst ""
  set endpoint ""
  foreach end [find_timing_paths {*}$args -group_path_count 1000] {
    set slack [expr {[$end slack] * 1e12}]
    if {$filter && [dict exists $::taken [get_full_name [[$end path] pin]]]} {
      continue
    }
    if {$slack < 1e30 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set endpoint [get_full_name [[$end path] pin]]
    }
  }
  set failing 0
  set tns 0.0
  if {$worst ne "" && $worst < 0} {
    foreach end [find_timing_paths {*}$args -group_path_count 1000000 -slack_max 0] {
      set slack [$end slack]
      if {$slack < 0 && !($filter && [dict exists $::taken [get_full_name [[$end path] pin]]])} {
        incr failing
        set tns [expr {$tns + $slack * 1e12}]
      }
    }
  }
  list $worst $failing $tns $endpoint
}

suppress_message STA 1010
set corner [env_value CHECK_CORNER]
puts ""
puts "Path classes at $corner, $stage, func (ps)"
puts [format "%-34s %8s %8s %10s  %s" class worst failing TNS "worst endpoint"]
set status 0
foreach entry $classes {
  lassign $entry name from to filter
  if {$filter eq ""} {
    set filter 0
  }
  if {[llength $from] == 0 && [llength $to] == 0} {
    puts "path_classes: cannot run: class $name has no pins"
    set status 2
    continue
  }
  lassign [class_figures $from $to $filter] worst failing tns endpoint
  if {$worst eq ""} {
    puts "path_classes: cannot run: class $name has no timed path"
    set status 2
    continue
  }
  # Times in the constraints' unit (ps)
  puts [format "%-34s %8.1f %8d %10.1f  %s" $name $worst $failing $tns $endpoint]
}
exit $status
