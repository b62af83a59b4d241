# ============================================================================
# placed_def.tcl
# Placed design as DEF for the constraint checks
# ============================================================================

write_def $::env(RESULTS_DIR)/3_place.def
