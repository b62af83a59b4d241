# ============================================================================
# functional_eco.tcl
# CTRL retry-disable bit added to the routed database
# ============================================================================

# Reads FECO_DB, the final database of release 1.1, and writes the 6_1_fill
# database and constraints of the functional variant, whose final report and
# GDS the flow then makes. The new register and its gates go into free sites
# next to the cells they connect to, and no cell of the start database moves.
# FECO_CHAINS is the start's chain list; the list with the new register goes
# to RESULTS_DIR.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] backend_report.tcl]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FECO_DB)
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
set db    [ord::get_db]
set block [ord::get_db_block]

proc read_parasitics {stage} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_feco_$stage.spef
  read_spef $::env(RESULTS_DIR)/6_feco_$stage.spef
}

read_parasitics start
backend_timing_report start

# ============================================================================
# Start state
# ============================================================================

# Place of every cell, pins of every signal net, and the fill cells, which
# are taken out for the legalizer and put back where no new cell sits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set start_cells {}
set start_fill  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[$master getName] in $::env(FILL_CELLS)} {
    lappend start_fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set start_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# ============================================================================
# Objects of the start database
# ============================================================================

# Registers by their RTL name, without the escapes and the cell suffix
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
    regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} name
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "functional_eco: no register $name in the start database"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "functional_eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The synchronized core reset, high while the core is in reset: the QN net
# of the synchronizer's last stage or a buffered copy of it. Inverters in the
# tree flip the sense, so only nets of the same sense are kept.
set reset_stage [[register u_core_reset.reset_stage2_q] findITerm QN]
set reset_nets {}
set queue [list [$reset_stage getNet] 1]
while {[llength $queue]} {
  set queue [lassign $queue net high]
  if {$high} {
    lappend reset_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [[$inst findITerm Y] getNet]
      lappend queue $output [expr {[string match INV* $master] ? !$high : $high}]
    }
  }
}

proc nearest_reset {location} {
  set best ""
  foreach net $::reset_nets {
    foreach iterm [$net getITerms] {
      set length [distance $location [center [$iterm getInst]]]
      if {$best eq "" || $length < $best_length} {
        set best $net
        set best_length $length
      }
    }
  }
  return $best
}

set ctrl_neighbour [register u_registers.ctrl_q\[1\]]
set read_bit       [register u_registers.local_rd_q\[2\]]
set retry_valid    [register u_move.u_commit.retry_valid_q]
set write_pulse    [register u_registers.wr_pulse_q]
set write_flag     [register u_registers.write_q]
set data_bit       [register u_registers.data_q\[2\]]
set state_low      [register u_registers.state_q\[0\]]
set state_high     [register u_registers.state_q\[1\]]
set address_bits   [lmap bit [lsort -integer [lmap name [dict keys $registers] {
  if {![regexp {^u_registers\.addr_q\[(\d+)\]$} $name -> bit]} continue
  set bit
}]] {register u_registers.addr_q\[$bit\]}]
if {[llength $address_bits] != 16} {
  error "functional_eco: [llength $address_bits] address registers, 16 expected"
}

# ============================================================================
# New cells and nets
# ============================================================================

set new_cells {}

proc new_cell {name master} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "functional_eco: cannot create $name ($master)"
  }
  lappend ::new_cells $cell
  return $cell
}

proc new_net {name} {
  odb::dbNet_create $::block $name
}

proc connect {cell pin net} {
  set iterm [$cell findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A cell and the net on its output, which takes the signal's name; the cell
# adds _cell, since a netlist cannot give a cell and a net one name.
proc gate {name master inputs} {
  set cell [new_cell ${name}_cell $master]
  foreach {pin net} $inputs {
    connect $cell $pin $net
  }
  set net [new_net $name]
  connect $cell Y $net
  return $net
}

# CTRL bit 2 beside bit 1, on the same clock leaf and scan neighbour as
# found below. Its QN is the inverted bit, as on every scan flop here.
set bit [new_cell {u_registers.ctrl_q\[2\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_R]
set bit_low [new_net eco_ctrl_retry_off_n]
connect $bit QN $bit_low

# Address 0x0000: every address bit low
set address_low [lmap inst $address_bits {pin_net $inst QN}]
set nibbles {}
foreach index {0 1 2 3} {
  set inputs {}
  foreach pin {A B C D} net [lrange $address_low [expr {4 * $index}] [expr {4 * $index + 3}]] {
    lappend inputs $pin $net
  }
  lappend nibbles [gate eco_ctrl_address_$index AND4x1_ASAP7_75t_R $inputs]
}
set select [gate eco_ctrl_select AND4x1_ASAP7_75t_R [list A [lindex $nibbles 0] B [lindex $nibbles 1] \
                                                         C [lindex $nibbles 2] D [lindex $nibbles 3]]]

# Next state: data bit 2 on a write of CTRL, else hold, and 0 in reset.
# AOI221 gives not(write & not data | hold & not bit | reset).
set reset_near_bit [nearest_reset [center $ctrl_neighbour]]
set write      [gate eco_ctrl_write_pulse INVx1_ASAP7_75t_R [list A [pin_net $write_pulse QN]]]
set write_n    [gate eco_ctrl_write_n NAND2x1_ASAP7_75t_R [list A $write B $select]]
set write_ctrl [gate eco_ctrl_write INVx1_ASAP7_75t_R [list A $write_n]]
set bit_next   [gate eco_ctrl_retry_off_next AOI221x1_ASAP7_75t_R [list A1 $write_ctrl A2 [pin_net $data_bit QN] \
                  B1 $write_n B2 $bit_low C $reset_near_bit]]
connect $bit D $bit_next

# Read-back: bit 2 of the local read register takes the bit in the ACCESS
# state of a read of CTRL, out of reset.
set reset_near_read [nearest_reset [center $read_bit]]
set bit_high [gate eco_ctrl_retry_off INVx1_ASAP7_75t_R [list A $bit_low]]
set read_ctrl [gate eco_ctrl_read AND4x1_ASAP7_75t_R [list A [pin_net $state_high QN] B [pin_net $write_flag QN] \
                 C $select D $bit_high]]
set access [gate eco_ctrl_access NOR2x1_ASAP7_75t_R [list A [pin_net $state_low QN] B $reset_near_read]]
set read_old [pin_net $read_bit D]
set read_next [gate eco_ctrl_read_next AO21x1_ASAP7_75t_R [list A1 $read_ctrl A2 $access B $read_old]]
connect $read_bit D $read_next

# Retry gate in front of the commit stage's retry register. The bit travels
# about 100 um there, so a buffer halfway carries it.
set retry_old [pin_net $retry_valid D]
set bit_far [gate eco_ctrl_retry_off_far BUFx4f_ASAP7_75t_R [list A $bit_low]]
set retry_next [gate eco_retry_valid_next AND2x2_ASAP7_75t_R [list A $retry_old B $bit_far]]
connect $retry_valid D $retry_next

puts "Figure: [llength $new_cells] cells added"

# ============================================================================
# Clock and scan
# ============================================================================

# Nearest leaf of the register tree: the leaf with a register clock pin
# nearest to CTRL bit 1, which the new bit sits beside
set best_length ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set length [distance [center $ctrl_neighbour] [center [$iterm getInst]]]
    if {$best_length eq "" || $length < $best_length} {
      set leaf $net
      set best_length $length
    }
  }
}
connect $bit CLK $leaf
puts "Figure: clock leaf [$leaf getName]"

# Scan: the new register follows the nearest register that has a successor
# in its chain, and takes that register's scan enable
set chain_order {}
set chain_file [open $::env(FECO_CHAINS)]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
    lappend chain_order $index
    set chain_clock($index) $clock
    set chain_members($index) {}
  } elseif {[string trim $line] ne ""} {
    lappend chain_members($index) [string trim $line]
  }
}
close $chain_file

set best_length ""
foreach index $chain_order {
  if {$chain_clock($index) ne "clk_core"} {
    continue
  }
  set members $chain_members($index)
  foreach member [lrange $members 0 end-1] next [lrange $members 1 end] {
    set inst [$block findInst $member]
    set length [distance [center $ctrl_neighbour] [center $inst]]
    if {$best_length eq "" || $length < $best_length} {
      set best_length $length
      set scan_chain $index
      set scan_before $inst
      set scan_after [$block findInst $next]
    }
  }
}
connect $bit SI [pin_net $scan_before QN]
connect $bit SE [pin_net $scan_before SE]
connect $scan_after SI $bit_low

set chain_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach index $chain_order {
  set members $chain_members($index)
  if {$index == $scan_chain} {
    set position [expr {[lsearch -exact $members [$scan_before getName]] + 1}]
    set members [linsert $members $position [$bit getName]]
  }
  puts $chain_out "chain $index $chain_clock($index) [llength $members]"
  foreach member $members {
    puts $chain_out "  $member"
  }
}
close $chain_out
puts "Figure: scan chain $scan_chain, after [$scan_before getName]"

# ============================================================================
# Placement
# ============================================================================

# The register sits beside CTRL bit 1 and the far buffer halfway to the
# retry register. Each gate starts at the centre of the cells it connects
# to, found over a few rounds; the legalizer then moves only new cells.
proc place_at {cell location} {
  $cell setLocation [lindex $location 0] [lindex $location 1]
  $cell setPlacementStatus PLACED
}

set fixed_targets [dict create [$bit getName] [center $ctrl_neighbour]]
set far_buffer [$block findInst eco_ctrl_retry_off_far_cell]
dict set fixed_targets [$far_buffer getName] [list \
  [expr {([lindex [center $ctrl_neighbour] 0] + [lindex [center $retry_valid] 0]) / 2}] \
  [expr {([lindex [center $ctrl_neighbour] 1] + [lindex [center $retry_valid] 1]) / 2}]]
foreach cell $new_cells {
  set name [$cell getName]
  place_at $cell [expr {[dict exists $fixed_targets $name] ? [dict get $fixed_targets $name] : [center $ctrl_neighbour]}]
}
for {set round 0} {$round < 8} {incr round} {
  foreach cell $new_cells {
    if {[dict exists $fixed_targets [$cell getName]]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $cell} {
          lassign [center [$other getInst]] other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
    }
    place_at $cell [list [expr {$x / $count}] [expr {$y / $count}]]
  }
}

remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Fill cells come back under their own names wherever no new cell sits,
# and the gaps left beside new cells get fill of their own.
set new_boxes [lmap cell $new_cells {$cell getBBox}]
set fill_back 0
foreach fill $start_fill {
  lassign $fill name master x y orient
  set fill_master [$db findMaster $master]
  set x_max [expr {$x + [$fill_master getWidth]}]
  set y_max [expr {$y + [$fill_master getHeight]}]
  set covered 0
  foreach box $new_boxes {
    if {$x < [$box xMax] && $x_max > [$box xMin] && $y < [$box yMax] && $y_max > [$box yMin]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  set inst [odb::dbInst_create $block $fill_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fill_back
}
puts "Figure: [expr {[llength $start_fill] - $fill_back}] fill cells under new cells"
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

foreach cell $new_cells {
  lassign [$cell getLocation] x y
  puts [format "Figure: placed %-32s %-22s at %8.3f %8.3f" [$cell getName] [[$cell getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ============================================================================
# Routing of the touched nets
# ============================================================================

# A net is routed again when its pins changed or a cell on it is new. Every
# other net keeps its wires.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
puts "Figure: [dict size $touched] nets routed again"
set net_list [open $::env(REPORTS_DIR)/6_feco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $net_list $name
}
close $net_list

set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
global_route -start_incremental
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_feco_drc.rpt -droute_end_iter 64 -verbose 1

# ============================================================================
# Result
# ============================================================================

read_parasitics eco
backend_timing_report feco
foreach cell $new_cells {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through [get_pins [$cell getName]/*] -path_delay $delay \
                          -corner $corner] 0]
      if {$path ne ""} {
        puts [format "Figure: path through %-32s %-5s %-3s slack %8.1f ps" [$cell getName] $corner $delay \
          [get_property $path slack]]
      }
    }
  }
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      puts "functional_eco: start cell $name moved or changed"
      incr moved
    }
  }
}
if {$moved} {
  error "functional_eco: $moved start cells moved or changed"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
