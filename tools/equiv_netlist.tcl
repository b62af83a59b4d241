# ============================================================================
# equiv_netlist.tcl
# Placed database written as netlists for the equivalence check
# ============================================================================

read_db $::env(DB_IN)
set block [ord::get_db_block]

# ============================================================================
# Planted fault
# ============================================================================

# For the self-test of the check: the first AND2 (by name) that drives the
# D pin of a scan flop becomes the OR2 of the same drive and threshold.
proc plant_fault {block} {
  set db [ord::get_db]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^AND2x(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set flop [$iterm getInst]
      if {[string match SDFH* [[$flop getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        $inst swapMaster [$db findMaster OR2x${drive}_ASAP7_75t_${flavor}]
        puts "Fault: [$inst getName] made OR2x${drive}_ASAP7_75t_${flavor}, before [$flop getName]"
        return
      }
    }
  }
  error "equiv_netlist.tcl: no AND2 drives a scan flop"
}

if {[info exists ::env(PLANT_FAULT)] && $::env(PLANT_FAULT)} {
  plant_fault $block
}

# ============================================================================
# Netlists
# ============================================================================

# Taps, fill and decaps have no logic.
set physical {TAPCELL* FILLER* FILL* DECAP*}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# The RTL ties scan_out low and the chains drive it, so the ports leave both
# sides of the check.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(CHECK_OUT)
