# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by clock domain and location
# ============================================================================

# After global placement each scan flop joins a chain of its own clock. The
# last two scan_in and scan_out bits serve clk_dram and clk_ring, all others
# clk_core. The core's flops are cut into bands and the bands into regions
# of equal count, and each chain snakes through its region. SI takes
# the previous flop's QN, so every stage inverts. The chains go to
# RESULTS_DIR/scan_chains.txt.

set db    [ord::get_db]
set block [ord::get_db_block]
set limit $::env(SCAN_CHAIN_LIMIT)

# ============================================================================
# Clock domain of each scan flop
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# From a flop's clock pin back through clock gates and buffers to a port.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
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

set domains {clk_core {} clk_dram {} clk_ring {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan_stitch.tcl: [$inst getName] is clocked from '$clock', not from a clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

# ============================================================================
# Regions and order
# ============================================================================

# Equal shares of a list sorted by one coordinate
proc split_by {flops index count} {
  set sorted [lsort -integer -index $index $flops]
  set parts {}
  set total [llength $sorted]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    lappend parts [lrange $sorted $first $last]
  }
  return $parts
}

# Rows of about 20 flops, west to east and back
proc snake {flops} {
  set rows [expr {max(1, [llength $flops] / 20)}]
  set order {}
  set direction increasing
  foreach row [split_by $flops 2 $rows] {
    lappend order {*}[lsort -integer -$direction -index 1 $row]
    set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
  }
  return $order
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr ports
  }
}
set core_chains [expr {$ports - 2}]
set core_flops [lsort -integer -index 2 [dict get $domains clk_core]]
set total [llength $core_flops]
set bands [expr {int(sqrt($core_chains))}]
set chains {}
for {set band 0} {$band < $bands} {incr band} {
  set first_chain [expr {$band * $core_chains / $bands}]
  set next_chain  [expr {($band + 1) * $core_chains / $bands}]
  set first [expr {$first_chain * $total / $core_chains}]
  set last  [expr {$next_chain * $total / $core_chains - 1}]
  foreach region [split_by [lrange $core_flops $first $last] 1 [expr {$next_chain - $first_chain}]] {
    lappend chains [list clk_core [snake $region]]
  }
}
lappend chains [list clk_dram [snake [dict get $domains clk_dram]]]
lappend chains [list clk_ring [snake [dict get $domains clk_ring]]]

# ============================================================================
# Stitching
# ============================================================================

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A buffer between a port and the chain, placed at the port
proc port_buffer {bterm name input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] \
    [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

# The net behind the port's input buffer; one is added where it is missing.
proc scan_input_net {bterm chain} {
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [net_of [$inst findITerm Y] [$inst getName]_out]
    }
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_in_${chain}_port]
    $bterm connect $net
  }
  set chain_net [odb::dbNet_create [ord::get_db_block] scan_in_${chain}_chain]
  port_buffer $bterm scan_in_${chain}_buffer $net $chain_net
  return $chain_net
}

# The port leaves its tie cell, which may serve several scan outputs, and
# takes a buffer of its own from the chain's last QN.
proc drive_scan_output {bterm chain net} {
  set old [$bterm getNet]
  $bterm disconnect
  set port_net [odb::dbNet_create [ord::get_db_block] scan_out_${chain}_port]
  $bterm connect $port_net
  port_buffer $bterm scan_out_${chain}_buffer $net $port_net

  # Buffers and ties that now drive nothing go.
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    set driver [driver_of $old]
    if {$driver eq ""} {
      odb::dbNet_destroy $old
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![string match BUF* $master_name] && ![string match TIE* $master_name]} {
      error "scan_stitch.tcl: [$bterm getName] was driven by $master_name, not by a tie cell"
    }
    set upstream "NULL"
    if {[string match BUF* $master_name]} {
      set upstream [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $upstream
  }
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach entry $chains {
  lassign $entry clock flops
  set length [llength $flops]
  if {$length == 0 || $length > $limit} {
    error "scan_stitch.tcl: chain $chain on $clock would hold $length flops"
  }

  set previous [scan_input_net [$block findBTerm "scan_in\[$chain\]"] $chain]
  puts $report "chain $chain $clock $length"
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] [$inst getName]_scan]
    puts $report "  [$inst getName]"
  }
  drive_scan_output [$block findBTerm "scan_out\[$chain\]"] $chain $previous
  puts [format "Scan: chain %2d on %s, %4d flops" $chain $clock $length]
  incr chain
}
close $report
