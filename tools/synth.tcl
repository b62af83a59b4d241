# ============================================================================
# synth.tcl
# Synthesis script for gatesyn
# ============================================================================

# Inputs come from the make include: SYNTH_LIBS (slow corner, every Vt),
# SYNTH_MACRO_LIBS, SYNTH_LEFS, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT_DIR,
# SYNTH_THREADS and DESIGN_NAME.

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
synthesize -stages $out_dir/stages

report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cell_usage.txt
report_checks -path_count 20  > $out_dir/paths.txt
report_results
write_netlist $out_dir/$::env(DESIGN_NAME).v
