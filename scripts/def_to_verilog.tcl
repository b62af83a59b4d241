# ============================================================================
# def_to_verilog.tcl
# Writes the netlist of a DEF layout
# ============================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_VERILOG)
