# ============================================================================
# metal_eco.tcl
# Metal-only change on the spare cells of a routed design
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] backend_report.tcl]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_DB)
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ============================================================================
# Spare kinds
# ============================================================================

# Function, spare kind, inputs, output
set functions {
  inv   {inv  {A}           Y}
  buf2  {buf2 {A}           Y}
  buf4  {buf4 {A}           Y}
  nand2 {nand {A B}         Y}
  nor2  {nor  {A B}         Y}
  aoi22 {aoi  {A1 A2 B1 B2} Y}
  oai22 {oai  {A1 A2 B1 B2} Y}
  xor2  {xor  {A B}         Y}
  flop  {flop {D}           QN}
}

proc fail {message} {
  puts "Metal: ERROR $message"
  error "metal_eco.tcl: $message"
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {dbu} {
  if {$dbu eq ""} {
    return -
  }
  format %.2f [ord::dbu_to_microns $dbu]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Distance to the nearest pin of a net, leaving out one instance
proc net_distance {point net skip} {
  lassign $point x y
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    lassign [pin_point $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Clock port behind a clock pin's net
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ============================================================================
# Spare groups
# ============================================================================

set groups {}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_g(\d+)_tielo$} $name -> group]} {
    dict set groups $group low [[$inst findITerm L] getNet]
    dict set groups $group low_inst $inst
  } elseif {[regexp {^spare_g(\d+)_tiehi$} $name -> group]} {
    dict set groups $group high [[$inst findITerm H] getNet]
    dict set groups $group high_inst $inst
  } elseif {[regexp {^spare_g(\d+)_(inv|buf2|buf4|nand|nor|aoi|oai|xor|flop)\d?$} $name -> group kind]} {
    lappend spares [list $inst $group $kind]
  }
}
if {![dict size $groups]} {
  fail "the design has no spare groups"
}

# A spare waits while every input but the clock is on a net that a tie cell
# of its own group drives.
proc waiting {inst group} {
  global groups
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}
        || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq "" || [$driver getInst] ni [list [dict get $groups $group low_inst] [dict get $groups $group high_inst]]} {
      return 0
    }
  }
  return 1
}

set free 0
foreach spare $spares {
  incr free [waiting {*}[lrange $spare 0 1]]
}
puts "Metal: [dict size $groups] spare groups, [llength $spares] logic and flop spares, $free waiting"

# Nearest tie net of a value
proc nearest_tie {point value} {
  global groups
  lassign $point x y
  set best ""
  dict for {group entry} $groups {
    lassign [[dict get $entry ${value}_inst] getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [dict get $entry $value]]
    }
  }
  return [lindex $best 1]
}

# ============================================================================
# Change file
# ============================================================================

# Nets of the base are named by a pin on them and found before any edit,
# so that later edits do not change what a line means.
proc base_pin {text} {
  global block
  set cut [string last / $text]
  set inst [$block findInst [string range $text 0 [expr {$cut - 1}]]]
  if {$cut < 1 || $inst eq "NULL"} {
    fail "no instance for '$text'"
  }
  set iterm [$inst findITerm [string range $text [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    fail "no pin for '$text'"
  }
  return $iterm
}

set gates {}
set order {}
set edits {}
set base_nets {}
set new_nets {}
set number 0
set channel [open $::env(METAL_CHANGES)]
while {[gets $channel line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {![llength $words]} {
    continue
  }
  switch -- [lindex $words 0] {
    gate {
      lassign $words - name function
      if {![dict exists $functions $function]} {
        fail "line $number: unknown function '$function'"
      }
      set entry [dict create function $function line $number clock "" near "" link near out "" in {}]
      foreach word [lrange $words 3 end] {
        if {![regexp {^(out|in|clock|near|link)=(.+)$} $word -> key value]} {
          fail "line $number: cannot read '$word'"
        }
        dict set entry $key [expr {$key eq "in" ? [split $value ,] : $value}]
      }
      lassign [dict get $functions $function] kind inputs output
      if {[llength [dict get $entry in]] != [llength $inputs] || [dict get $entry out] eq ""} {
        fail "line $number: $function takes out= and [llength $inputs] inputs"
      }
      if {$function eq "flop" && [dict get $entry clock] eq ""} {
        fail "line $number: a flop needs clock="
      }
      if {[dict get $entry link] ni {near leaf}} {
        fail "line $number: link= takes near or leaf"
      }
      dict set gates $name $entry
      lappend order $name
      dict set new_nets [dict get $entry out] $name
    }
    cut {
      lappend edits [list cut [lindex $words 1] {} $number]
    }
    connect {
      lappend edits [list connect [lindex $words 1] [lindex $words 2] $number]
    }
    default {
      fail "line $number: unknown line '[lindex $words 0]'"
    }
  }
}
close $channel

proc resolve {reference number} {
  global base_nets new_nets
  if {$reference in {low high} || [dict exists $new_nets $reference]} {
    return
  }
  set iterm [base_pin $reference]
  if {[$iterm getNet] eq "NULL"} {
    fail "line $number: '$reference' is on no net"
  }
  dict set base_nets $reference [$iterm getNet]
}
foreach name $order {
  foreach reference [dict get $gates $name in] {
    resolve $reference [dict get $gates $name line]
  }
  set near [dict get $gates $name near]
  if {$near ne "" && [$block findInst $near] eq "NULL"} {
    fail "line [dict get $gates $name line]: no instance '$near'"
  }
}
foreach edit $edits {
  lassign $edit type pin reference number
  base_pin $pin
  if {$type eq "connect"} {
    resolve $reference $number
  }
}

# ============================================================================
# Layout before the edits
# ============================================================================

# Wire of every routed net, by its count of path entries, so that nets
# which the router changes beside the edited ones are found after routing
set wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires [$net getName] [$wire count]
  }
}

# Masters and places
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# Layers and adjustment of the base route. Clock nets keep to M5 and above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route
global_route -start_incremental

# ============================================================================
# Edits
# ============================================================================

set touched {}

# Spares, their tie cells and tie nets are dont_touch. The mark is lifted
# for the edit alone, so that a used spare keeps it against later repair.
proc move_pin {iterm net} {
  global touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Net of a change file reference
proc net_of {reference point group} {
  global base_nets new_nets groups block
  if {$reference in {low high}} {
    if {$group ne ""} {
      return [dict get $groups $group $reference]
    }
    return [nearest_tie $point $reference]
  }
  if {[dict exists $new_nets $reference]} {
    return [$block findNet $reference]
  }
  return [dict get $base_nets $reference]
}

# Loads of a new net
proc out_loads {net_name} {
  set pins {}
  foreach edit $::edits {
    lassign $edit type pin reference
    if {$type eq "connect" && $reference eq $net_name} {
      lappend pins [base_pin $pin]
    }
  }
  return $pins
}

# Every new net exists before the first gate is wired, since a gate may
# take the output of one further down the file.
foreach name $order {
  set out_name [dict get $gates $name out]
  if {[$block findNet $out_name] ne "NULL"} {
    fail "line [dict get $gates $name line]: net $out_name exists already"
  }
  odb::dbNet_create $block $out_name
}

set taken {}
set used {}

foreach name $order {
  set gate [dict get $gates $name]
  lassign [dict get $functions [dict get $gate function]] kind inputs output
  set out_name [dict get $gate out]
  set loads [out_loads $out_name]

  # Cost of a spare: the summed distance from its pins to the nearest pin
  # already on each net that it joins
  set best ""
  foreach spare $spares {
    lassign $spare inst group spare_kind
    if {$spare_kind ne $kind || [dict exists $taken [$inst getName]] || ![waiting $inst $group]} {
      continue
    }
    if {$kind eq "flop" && [clock_source [[$inst findITerm CLK] getNet]] ne [dict get $gate clock]} {
      continue
    }
    set cost 0
    set anchored 0
    foreach pin $inputs reference [dict get $gate in] {
      if {$reference in {low high}} {
        continue
      }
      set distance [net_distance [pin_point [$inst findITerm $pin]] [net_of $reference {} $group] $inst]
      if {$distance ne ""} {
        incr cost $distance
        set anchored 1
      }
    }
    set out_point [pin_point [$inst findITerm $output]]
    set distance [net_distance $out_point [$block findNet $out_name] $inst]
    if {$distance ne ""} {
      incr cost $distance
      set anchored 1
    }
    foreach load $loads {
      lassign [pin_point $load] lx ly
      incr cost [expr {abs($lx - [lindex $out_point 0]) + abs($ly - [lindex $out_point 1])}]
      set anchored 1
    }
    if {[dict get $gate near] ne ""} {
      lassign [[$block findInst [dict get $gate near]] getLocation] nx ny
      lassign [$inst getLocation] sx sy
      incr cost [expr {abs($nx - $sx) + abs($ny - $sy)}]
      set anchored 1
    }
    if {!$anchored} {
      fail "line [dict get $gate line]: $name joins no placed pin; give it near="
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst $group]
    }
  }
  if {$best eq ""} {
    fail "line [dict get $gate line]: no waiting $kind spare left"
  }
  lassign $best cost inst group
  dict set taken [$inst getName] 1
  lappend used [list $name [$inst getName] $kind $group $out_name]

  # Wiring
  foreach pin $inputs reference [dict get $gate in] {
    set iterm [$inst findITerm $pin]
    set net [net_of $reference {} $group]
    if {$net ne [$iterm getNet]} {
      move_pin $iterm $net
    }
  }
  move_pin [$inst findITerm $output] [$block findNet $out_name]
  puts "Metal: $name ([dict get $gate function]) takes [$inst getName]"
}

# Cut and connect lines, in file order
foreach edit $edits {
  lassign $edit type pin reference number
  set iterm [base_pin $pin]
  if {$type eq "cut"} {
    move_pin $iterm NULL
    puts "Metal: cut $pin"
    continue
  }
  set net [net_of $reference [pin_point $iterm] ""]
  move_pin $iterm $net
  puts "Metal: $pin now on [$net getName]"
}

# No input left open
foreach edit $edits {
  lassign $edit type pin
  set iterm [base_pin $pin]
  if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
    fail "input $pin is left open"
  }
}

# ============================================================================
# Freed cells
# ============================================================================

# A cell whose outputs no longer drive anything stays in place with its
# inputs on the nearest tie-low net and its outputs open, as a waiting
# spare has them. That may free its drivers in turn.
set freed 0
set queue [dict keys $touched]
while {[llength $queue]} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [load_count $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set idle 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      set idle 0
    }
  }
  if {!$idle} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set sig [[$iterm getMTerm] getSigType]
    if {$sig in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      move_pin $iterm NULL
    } elseif {$sig ne "CLOCK"} {
      set old [[$iterm getNet] getName]
      move_pin $iterm [nearest_tie [pin_point $iterm] low]
      lappend queue $old
    }
  }
  puts "Metal: [$inst getName] ([[$inst getMaster] getName]) freed, inputs tied low"
  incr freed
}
puts "Metal: $freed cells freed"

# ============================================================================
# Scan splice of used flops
# ============================================================================

# A used flop goes into the chain link nearest to it on its own clock. It
# takes the next flop's SI net and SE net, and its QN feeds that SI.
# SDFHx1 has no Q, so the chain gains one inversion with the flop. With
# link=leaf only links whose first flop hangs on the spare's own clock leaf
# are taken, so that the new SI link has no skew to hold against.
set chains {}
set channel [open $::env(METAL_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)} $line -> chain clock length]} {
    lappend chains [list $chain $clock {}]
  } elseif {[string trim $line] ne ""} {
    lset chains end 2 [concat [lindex $chains end 2] [list [string trim $line]]]
  }
}
close $channel

foreach entry $used {
  lassign $entry name spare_name kind group out_name
  if {$kind ne "flop"} {
    continue
  }
  set spare [$block findInst $spare_name]
  lassign [$spare getLocation] sx sy
  set clock [dict get $gates $name clock]
  set leaf [[$spare findITerm CLK] getNet]
  set best ""
  foreach chain $chains {
    lassign $chain number chain_clock flops
    if {$chain_clock ne $clock} {
      continue
    }
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set first [$block findInst [lindex $flops $index]]
      set next [$block findInst [lindex $flops [expr {$index + 1}]]]
      if {$first eq "NULL" || $next eq "NULL"} {
        fail "chain $number names a flop that the design lacks"
      }
      if {[dict get $gates $name link] eq "leaf" && [[$first findITerm CLK] getNet] ne $leaf} {
        continue
      }
      lassign [$first getLocation] fx fy
      lassign [$next getLocation] nx ny
      set cost [expr {abs($fx - $sx) + abs($fy - $sy) + abs($nx - $sx) + abs($ny - $sy)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $number $index $next]
      }
    }
  }
  if {$best eq ""} {
    fail "no chain link on $clock for $spare_name (link=[dict get $gates $name link])"
  }
  lassign $best cost number index next
  move_pin [$spare findITerm SI] [[$next findITerm SI] getNet]
  move_pin [$spare findITerm SE] [[$next findITerm SE] getNet]
  move_pin [$next findITerm SI] [$block findNet $out_name]
  set position [lsearch -index 0 $chains $number]
  set flops [lindex $chains $position 2]
  puts "Metal: $spare_name spliced into chain $number between [lindex $flops $index] and [$next getName],\
    [um $cost] um of links"
  lset chains $position 2 [linsert $flops [expr {$index + 1}] $spare_name]
}

set channel [open $::env(METAL_OUT)/scan_chains.txt w]
foreach chain $chains {
  lassign $chain number clock flops
  puts $channel "chain $number $clock [llength $flops]"
  foreach flop $flops {
    puts $channel "  $flop"
  }
}
close $channel

# ============================================================================
# Spares taken and their distances
# ============================================================================

# Manhattan distance from each pin of a used spare to the nearest other pin
# of its net, after every edit
set report [open $::env(METAL_OUT)/spares_used.txt w]
puts $report "# Generated by flow/metal_eco.tcl from [file tail $::env(METAL_CHANGES)]"
puts $report [format "# %-14s %-18s %-4s %-40s %s" gate spare pin net distance_um]
foreach entry $used {
  lassign $entry name spare_name
  set inst [$block findInst $spare_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set line [format "%-16s %-18s %-4s %-40s %8s" $name $spare_name [[$iterm getMTerm] getName] [$net getName] \
      [um [net_distance [pin_point $iterm] $net $inst]]]
    puts "Metal: $line"
    puts $report $line
  }
}
close $report

# ============================================================================
# Routing of the changed nets
# ============================================================================

# Cells as they were
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    puts "Metal: ERROR $name was added, moved or resized"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $before]} {
  fail "cells changed; a metal-only change may not"
}

# Wires of the changed nets only
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Metal: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_metal_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# The router may not add cells either (antenna diodes).
if {[llength [$block getInsts]] != [dict size $before]} {
  fail "the router added cells"
}

# Nets that the router changed to make room, beside the edited ones. They
# are routed again as well and are listed with them.
set moved {}
dict for {name count} $wires {
  set net [$block findNet $name]
  if {[dict exists $touched $name] || $net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire count] != $count} {
    lappend moved $name
  }
}
puts "Metal: [llength $moved] other nets changed by the router: [lsort $moved]"
set channel [open $::env(METAL_OUT)/rerouted_nets.txt w]
puts $channel "# Generated by flow/metal_eco.tcl from [file tail $::env(METAL_CHANGES)]: nets routed again"
foreach name [lsort [concat [dict keys $touched] $moved]] {
  puts $channel [expr {$name in $moved ? "$name router" : "$name edit"}]
}
close $channel

# ============================================================================
# Timing through the used spares
# ============================================================================

# The timer sees extracted wires only once they are read back as SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(METAL_OUT)/6_metal.spef
read_spef $::env(METAL_OUT)/6_metal.spef
backend_timing_report metal

# Setup at the slow corner, hold at the fast one
foreach entry $used {
  lassign $entry name spare_name kind
  foreach {corner delay} {slow max fast min} {
    if {$kind eq "flop"} {
      report_checks -to $spare_name/D -path_delay $delay -corner $corner -digits 1
      report_checks -from $spare_name/CLK -path_delay $delay -corner $corner -digits 1
    } else {
      report_checks -through $spare_name/Y -path_delay $delay -corner $corner -digits 1
    }
  }
}

# ============================================================================
# Result
# ============================================================================

write_sdc -no_timestamp $::env(METAL_OUT)/6_1_fill.sdc
write_db $::env(METAL_OUT)/6_1_fill.odb
puts "Metal: [llength $used] spares used, $freed cells freed, [expr {[dict size $touched] + [llength $moved]}] nets routed\
  again ([llength $moved] of them by the router)"
