# ============================================================================
# clock_paths.tcl
# Cell and wire delay of the register clock paths
# ============================================================================

# Inputs from the environment: CHECK_DB (.def with CHECK_LEFS), CHECK_LIBS,
# CHECK_SDC, CHECK_SPEF and CHECK_CORNER. Splits each register's clock path
# below its first cell into cell and wire delay, nominal, and prints their
# means per clock, which give the corner ratios of the written schedule.
# Exit 2 when the figures cannot be made.

proc fail_to_run {message} {
  puts "clock_paths: cannot run: $message"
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
set ::clock_tree_built 1
read_sdc [env_value CHECK_SDC]
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef [env_value CHECK_SPEF]

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

# Up the tree from a clock pin to the first cell below the port. The port
# net carries the driving cell's delay, which is left out. Each driver's
# share is kept, since the registers share their trees.
proc split_path {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    if {[get_ports -quiet -of_objects [get_nets -of_objects $pin]] eq ""} {
      fail_to_run "no driver above [get_full_name $pin]"
    }
    return {0.0 0.0}
  }
  lassign [split_driver $driver] cell wire
  list $cell [expr {$wire + [arrival $pin] - [arrival $driver]}]
}

proc split_driver {driver} {
  set key [get_full_name $driver]
  if {[info exists ::shares($key)]} {
    return $::shares($key)
  }
  set input ""
  foreach candidate [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
    if {[llength [get_property $candidate clocks]]} {
      set input $candidate
    }
  }
  if {$input eq ""} {
    fail_to_run "no clock input on [get_full_name [get_cells -of_objects $driver]]"
  }
  lassign [split_path $input] cell wire
  set ::shares($key) [list [expr {$cell + [arrival $driver] - [arrival $input]}] $wire]
  return $::shares($key)
}

puts ""
puts "Clock paths at [env_value CHECK_CORNER], [file tail $database]"
puts [format "%-10s %9s %10s %10s" clock registers "cell (ps)" "wire (ps)"]
foreach clock {clk_core clk_dram} {
  set cells {}
  set wires {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lassign [split_path $pin] cell wire
    lappend cells $cell
    lappend wires $wire
  }
  if {![llength $cells]} {
    fail_to_run "no registers on $clock"
  }
  puts [format "%-10s %9d %10.1f %10.1f" $clock [llength $cells] \
    [expr {[tcl::mathop::+ 0.0 {*}$cells] / [llength $cells]}] \
    [expr {[tcl::mathop::+ 0.0 {*}$wires] / [llength $wires]}]]
}
exit 0
