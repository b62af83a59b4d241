# ============================================================================
# eco.tcl
# Timing repair on the routed database, then a routing update
# ============================================================================

# Reads ECO_DB (a routed and filled database) and writes ECO_OUT, the
# 6_1_fill database and constraints of the ECO variant, whose final report
# and GDS the flow then makes. ECO_MODE flow repairs slew, setup and hold
# under the flow's constraints, shift repairs hold under the scan shift
# mode's, where the chain ports are timed. ECO_PASS names the files and
# figures of a pass where a mode runs twice. Parasitics come from
# ECO_SPEF_DIR (SS.spef and FF.spef of a sign-off run) when it is set, else
# from extraction.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] backend_report.tcl]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set ::mode $::env(ECO_MODE)
set mode $::mode
set ::pass $mode
if {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) ne ""} {
  set ::pass $::env(ECO_PASS)
}
if {$mode eq "shift"} {
  set ::SIGNOFF_MODE shift
}
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_parasitics {} {
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach {corner file} {slow SS.spef fast FF.spef} {
      read_spef -corner $corner $::env(ECO_SPEF_DIR)/$file
    }
  } else {
    # The timer sees extracted wires only once they are read back as SPEF.
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_OUT)/6_eco_$::pass.spef
    read_spef $::env(ECO_OUT)/6_eco_$::pass.spef
  }
}

read_parasitics
backend_timing_report $::pass

# ============================================================================
# Layout before the edits
# ============================================================================

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pin_counts {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pin_counts [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  }
}

# ============================================================================
# Clock slew
# ============================================================================

# The tree was built on estimated wires. A clock pin whose routed slew comes
# within 5 ps of the 32 ps limit gets a stronger buffer ahead of it, as long
# as a stronger one exists. The nets of a resized cell are routed again
# below.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                   BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_slew_aim 27.0

# Each further round judges the pins again with the new sizes: a pin at
# the end of a long wire stays slow behind a stronger driver, and then gets
# a copy of the driver instead. The third round is for a driver that the
# first two rounds took to the strongest size. A copy is never copied
# again, since each copy loads the net above it with another input.
if {$::pass eq "flow"} {
  set resized 0
  set copied 0
  for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach pin [get_pins -of_objects [get_cells *]] {
      if {![llength [get_property $pin clocks]] || [get_property $pin direction] ne "input"
          || [get_property $pin slew_max] <= $clock_slew_aim} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict lappend drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
      }
    }
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set index [lsearch $clock_buffers [[$inst getMaster] getName]]
      if {$index >= 0 && $index < [llength $clock_buffers] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$index + 1}]]]
        incr resized
        continue
      }
      # The strongest size already: the slow pins get a copy of the driver of
      # their own, fed from the same net and placed beside it, where there
      # are several of them. A buffer in series would make their registers a
      # level later than the rest of the tree, and a copy at the pins' middle
      # puts a long wire on the net that feeds both (run 030). The copy and
      # its net take different names, since a netlist gives both one
      # namespace.
      set pins [dict get $drivers $name]
      if {$index < 0 || [llength $pins] < 2 || [string match *_copy $name]
          || [$block findInst ${name}_copy] ne "NULL"} {
        puts "ECO: clock driver $name ([[$inst getMaster] getName]) has no stronger size"
        continue
      }
      lassign [$inst getLocation] x y
      set copy [odb::dbInst_create $block [$inst getMaster] ${name}_copy]
      set copy_net [odb::dbNet_create $block ${name}_copy_clock]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach pin $pins {
        set iterm [$block findITerm $pin]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {round($x)}] [expr {round($y)}]
      $copy setPlacementStatus PLACED
      incr copied
    }
  }
  puts "ECO: $resized clock drivers made stronger and $copied clock drivers copied for slew"
}

# ============================================================================
# Repair
# ============================================================================

# Repair sizes by global-route estimates, which a fresh global route of
# the routed design gives; the detailed wires stay. Fillers make way for
# new cells and come back after the route.
remove_fillers
backend_keep_port_buffers

# Clock nets that the ECO routes again keep to M5 and above, as the first
# route had them, or a rerouted leaf on M2 to M4 loses its edge.
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
global_route
estimate_parasitics -global_routing
global_route -start_incremental
set repair_args {}
if {[info exists ::env(ECO_REPAIR_ARGS)]} {
  set repair_args $::env(ECO_REPAIR_ARGS)
}
if {$mode eq "flow"} {
  backend_repair_design
  backend_repair_timing -setup {*}$repair_args
}
set names [backend_instance_names]

# The shift pass is there for hold that only the shift mode times, at the
# chain ports. Where no endpoint misses the margin, the repair would only
# pad endpoints that meet it, and in release 1.4 two such cells sat on the
# worst functional path, the flash write-ready input, so nothing is done.
set hold_margin 0.0
if {[info exists ::env(HOLD_SLACK_MARGIN)] && $::env(HOLD_SLACK_MARGIN) ne ""} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
}
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 \
                            -slack_max $hold_margin]]
if {$mode eq "shift" && $hold_misses == 0} {
  puts "ECO: no endpoint misses hold by the $hold_margin ps margin in shift, so no hold repair"
} else {
  backend_repair_timing -hold {*}$repair_args
}
backend_note_new_cells $names $::env(ECO_OUT)/6_eco_${::pass}_hold_cells.txt
detailed_placement

# ============================================================================
# Wires of the touched nets
# ============================================================================

# A net is routed again when a cell on it is new, resized or moved, or when
# it lost or gained a pin.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![dict exists $pin_counts [$net getName]] || [dict get $pin_counts [$net getName]] != $count} {
    dict set touched [$net getName] 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_${::pass}_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ============================================================================
# Result
# ============================================================================

read_parasitics
backend_timing_report eco_$::pass
set ::env(RESULTS_DIR) $::env(ECO_OUT)
backend_hold_report eco_$::pass

# The flow's constraints go with the database; the shift pass keeps them.
write_db $::env(ECO_OUT)/6_1_fill.odb
if {$mode eq "flow"} {
  write_sdc -no_timestamp $::env(ECO_OUT)/6_1_fill.sdc
}
