# ============================================================================
# final_post.tcl
# Slack per corner on the extracted layout
# ============================================================================

source [file join [file dirname [info script]] backend_report.tcl]

# The stock report reads the parasitics for one corner only.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
backend_clock_report final
backend_timing_report final
backend_hold_report final
