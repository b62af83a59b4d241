# ============================================================================
# spare_paths.tcl
# Slack of the paths through spares in use
# ============================================================================

# Inputs from the environment: CHECK_DB (.def with CHECK_LEFS), CHECK_LIBS,
# CHECK_SDC, CHECK_SPEF, CHECK_CORNER and CHECK_DELAY (max for setup, min for
# hold). A spare is in use when one of its inputs but the clock has left its
# group's tie nets. Exit 2 when the figures cannot be made or no spare is in
# use, 1 when a path through a used spare fails, 0 otherwise.

proc fail_to_run {message} {
  puts "spare_paths: cannot run: $message"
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
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc [env_value CHECK_SDC]
set_propagated_clock [all_clocks]
read_spef [env_value CHECK_SPEF]

set corner [env_value CHECK_CORNER]
set delay  [env_value CHECK_DELAY]
if {$delay ni {max min}} {
  fail_to_run "CHECK_DELAY is $delay, not max or min"
}
set check [expr {$delay eq "max" ? "setup" : "hold"}]

# ============================================================================
# Spares in use
# ============================================================================

set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_} [$inst getName] -> group] || [string match *_tie* [$inst getName]]} {
    continue
  }
  set ties [list ${group}_lo ${group}_hi]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {$net eq "NULL" || [$net getName] ni $ties} {
      lappend used $inst
      break
    }
  }
}
if {$used eq {}} {
  fail_to_run "no spare is in use in [file tail $database]"
}

# ============================================================================
# Worst path through each pin
# ============================================================================

# Paths end at a flop's data pins and start at its clock, so those pins are
# taken as endpoints and the output as a point passed through.
puts "Spare paths at $corner, $check, [file tail $database]"
puts [format "%-18s %-4s %-32s %10s" spare pin net "slack (ps)"]
set failing 0
foreach inst $used {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name eq "CLK"} {
      continue
    }
    set pin [get_pins [$inst getName]/$pin_name]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin_name ne "QN"} {
      set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    }
    if {$paths eq {}} {
      puts [format "%-18s %-4s %-32s %10s" [$inst getName] $pin_name [$net getName] "no path"]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < 0} {
      incr failing
    }
    puts [format "%-18s %-4s %-32s %10.1f" [$inst getName] $pin_name [$net getName] $slack]
  }
}
puts "[llength $used] spares in use, $failing pins on failing paths"
if {$failing > 0} {
  puts "spare_paths: FAIL"
  exit 1
}
puts "spare_paths: PASS"
