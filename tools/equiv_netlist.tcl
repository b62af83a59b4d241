# ============================================================================
# equiv_netlist.tcl
# Placed database written as netlists for the equivalence check
# ============================================================================

read_db $::env(DB_IN)
set block [ord::get_db_block]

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
