# ============================================================================
# grt_post.tcl
# Repair on global-route parasitics, hold cells counted apart
# ============================================================================

source [file join [file dirname [info script]] backend_report.tcl]

estimate_parasitics -global_routing
backend_timing_report route

# ============================================================================
# Repair
# ============================================================================

# Setup first, then hold, each followed by legal placement and an update of
# the routes it touched.
backend_keep_port_buffers
global_route -start_incremental
backend_repair_design
backend_repair_timing -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt

estimate_parasitics -global_routing
global_route -start_incremental
set before [backend_instance_names]
backend_repair_timing -hold
backend_note_new_cells $before 5_hold_cells.txt
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

estimate_parasitics -global_routing
backend_clock_report grt
backend_timing_report grt
backend_hold_report grt

write_guides $::env(RESULTS_DIR)/route.guide
