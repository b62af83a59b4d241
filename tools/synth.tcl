# ============================================================================
# synth.tcl
# Synthesis script for gatesyn
# ============================================================================

# Inputs come from the make include: SYNTH_LIBS (slow corner, every Vt),
# SYNTH_MACRO_LIBS, SYNTH_LEFS, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT_DIR,
# SYNTH_THREADS and DESIGN_NAME, and SYNTH_BORDERS where an earlier run's
# port times are to be held.

set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Cells the layout flow never gets: thin and fractional sizes, every flop
# without a scan twin (only DFFHQNx1..3 map, swapped to SDFHx1..3 after the
# floorplan), latches, and scan flops and clock gates, which come only from
# the scan step and the RTL. FAx1 is barred too: its inverted sum output
# takes 140 to 180 ps at SS, and the hash parity trees built from it
# missed the clock by 143 ps after placement.
set barred {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
  SDF* ICG*
  FAx1_ASAP7*
}

# The first library sets the units, so the macros' views, in ns, come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -dont_use $barred $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)

# ============================================================================
# Design
# ============================================================================

# Registers keep their names and stay even where constant or equal from
# reset, and hold the RTL's polarity, so checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_dram_n rst_ring_n}

read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$::env(SYNTH_FILES)

# Units are built once with the ports of their text, so an edit in one
# module leaves the netlists of the others as they were. The flat names keep
# the unit paths and match those of a flat build.
#
# khme_filter and khme_ring_station stay flat. A kept filter holds the 24
# registers behind offer_estimate, which the top leaves open. A kept ring
# station reads core_rst_n as data at its border, and the count and update
# flops of every sketch row then lose their $_SDFF_PP0_ names. The staging
# unit keeps khme_staging_dram as well, or alive_q is renamed the same way.
set kept_units {
  khme_host khme_hash khme_sketch_row khme_estimate khme_inflight
  khme_move khme_flash_if khme_staging khme_dram_side khme_registers
  khme_move_offer khme_move_dir khme_move_page khme_move_fetch
  khme_move_commit khme_staging_dram
}
set_flatten_separator .
set_keep_hierarchy -ports $kept_units

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis margin: late paths are timed 12% slow here against 5% in the
# layout. Without it, 32-bit counters were built as ripple chains that missed
# the clock by up to 90 ps after placement.
set_timing_derate -late 1.12 -cell_delay
set_timing_derate -late 1.12 -net_delay

# ============================================================================
# Build and write
# ============================================================================

# The inner stages guide the equivalence check and leave the netlist as is.
# A borders file from an earlier run holds the times at the kept ports, so
# modules that an edit did not touch come out the same.
set build_options [list -stages $out_dir/stages]
if {[info exists ::env(SYNTH_BORDERS)] && $::env(SYNTH_BORDERS) ne ""} {
  lappend build_options -borders $::env(SYNTH_BORDERS)
}
synthesize {*}$build_options

report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cell_usage.txt
report_checks -path_count 20  > $out_dir/paths.txt
report_borders                > $out_dir/borders.txt
report_results

# The layout flow takes the flat netlist with the paths of the kept units in
# its names. The hierarchical one is for comparing modules between builds.
write_netlist -flat -paths $out_dir/$::env(DESIGN_NAME).v
write_netlist $out_dir/$::env(DESIGN_NAME)_hier.v
