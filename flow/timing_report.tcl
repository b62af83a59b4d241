# ============================================================================
# timing_report.tcl
# Setup and hold slack by clock on a placed database
# ============================================================================

# Reads DB_IN with the flow's liberty, SDC and wire model, and prints the
# worst and total negative slack of each capturing clock at each corner.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(DB_IN)] [file tail $::env(SDC_IN)]
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  foreach {delay label} {max setup min hold} {
    set worst {}
    set total {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
      set clock [get_name [get_property $path endpoint_clock]]
      if {$clock eq ""} {
        set clock unclocked
      }
      set slack [get_property $path slack]
      dict set worst $clock [expr {[dict exists $worst $clock] ? min([dict get $worst $clock], $slack) : $slack}]
      dict set total $clock [expr {[dict exists $total $clock] ? [dict get $total $clock] + $slack : $slack}]
      dict incr count $clock
    }
    foreach clock {clk_core clk_dram clk_ring} {
      if {[dict exists $worst $clock]} {
        puts [format "Timing: %-5s %-5s %-9s WNS %8.1f ps  TNS %10.1f ps  %6d endpoints" \
          $corner $label $clock [dict get $worst $clock] [dict get $total $clock] [dict get $count $clock]]
      } else {
        puts [format "Timing: %-5s %-5s %-9s met" $corner $label $clock]
      }
    }
    set count {}
  }
}
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_clock_min_period
