# ============================================================================
# placed_def.tcl
# Placement checks and the placed design as DEF
# ============================================================================

# Stop here on an overlapping or unplaced cell or macro, and on a supply net
# that does not reach every cell and macro.
check_placement -verbose

foreach supply {VDD VSS} {
  check_power_grid -net $supply
}

write_def $::env(RESULTS_DIR)/3_place.def

# Every spare placed near its grid point, still waiting
source [file join [file dirname [info script]] spares.tcl]
spare_check
