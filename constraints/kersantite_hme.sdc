# ============================================================================
# kersantite_hme.sdc
# Timing constraints, functional and scan shift modes
# ============================================================================

# Times in ps, capacitances in fF. The mode comes from SIGNOFF_MODE (func or
# shift). Without it, as in the layout flow, the functional clocks apply and
# scan_en is left free, so that shift paths are timed and get hold repair.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "kersantite_hme.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

#                    period  setup  hold
set clock_table {
  clk_core           833.3    25    10
  clk_dram          1250.0    35    10
  clk_ring          4000.0   100    10
}

foreach {clock period setup hold} $clock_table {
  if {$mode eq "shift"} {
    set period 10000.0
  }
  set clock_period($clock) $period
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold  $hold  [get_clocks $clock]
}

# Skew schedule, ideal clocks only. The tree builder realizes it, and the
# built tree then times the macros by their real arrival.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set sketch_macros  [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
  set staging_macros [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
  set page_macros    [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]

  set sketch_read  {}
  set sketch_write {}
  set media_clocks {}
  foreach macro $sketch_macros {
    lappend sketch_read  [get_pins [get_full_name $macro]/rclk]
    lappend sketch_write [get_pins [get_full_name $macro]/wclk]
  }
  foreach macro $staging_macros {
    lappend media_clocks [get_pins [get_full_name $macro]/rclk]
    lappend media_clocks [get_pins [get_full_name $macro]/wclk]
  }
  foreach macro $page_macros {
    lappend media_clocks [get_pins [get_full_name $macro]/clk]
  }

  set_clock_latency -60 $sketch_read
  set_clock_latency  10 $sketch_write
  set_clock_latency -40 $media_clocks
}

# ============================================================================
# Scan enable
# ============================================================================

if {$mode eq "func"} {
  # No shift in the functional mode: scan flops take D, clock gates follow
  # their enables.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift: every scan flop takes SI and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

# Every pin of a clock network is limited to 32 ps. The driver and load
# above put up to 31 ps on the clock pins' own nets at SS. The trees are
# built to 30 ps and aim at 25 ps at the registers.
set_max_transition 32 -clock_path [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry 10% each way.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ============================================================================
# Interfaces
# ============================================================================

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

#                    clock      input  output
set interface_table {
  host_*             clk_core    355    400
  dir_*              clk_core    355    400
  flash_*            clk_core    445    445
  dram_*             clk_dram    500    500
  ring_*             clk_ring   2000   2000
}

foreach {pattern clock input output} $interface_table {
  if {$mode eq "shift"} {
    set input  3000
    set output 3000
  }
  set reference [at_mean_arrival $clock]
  set inputs  [get_ports -filter "direction == input"  $pattern]
  set outputs [get_ports -filter "direction == output" $pattern]
  set_input_delay  {*}$reference -max $input  $inputs
  set_input_delay  {*}$reference -min 0       $inputs
  set_output_delay {*}$reference -max $output $outputs
  set_output_delay {*}$reference -min 0       $outputs
}

# Scan chains: the last two serve clk_dram and clk_ring, all others
# clk_core. Outside shift the chain ports carry no data.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $chains - 2} {
    set clock clk_core
  } elseif {$chain == $chains - 2} {
    set clock clk_dram
  } else {
    set clock clk_ring
  }
  set scan_input  [get_ports "scan_in\[$chain\]"]
  set scan_output [get_ports "scan_out\[$chain\]"]
  set reference [at_mean_arrival $clock]
  if {$mode eq "shift"} {
    set_input_delay  {*}$reference -max 3000 $scan_input
    set_input_delay  {*}$reference -min 0    $scan_input
    set_output_delay {*}$reference -max 3000 $scan_output
    set_output_delay {*}$reference -min 0    $scan_output
    continue
  }
  set_input_delay  {*}$reference -max 0 $scan_input
  set_input_delay  {*}$reference -min 0 $scan_input
  set_output_delay {*}$reference -max 0 $scan_output
  set_output_delay {*}$reference -min 0 $scan_output
  # No shift outside the shift mode: a chain port carries no data, so one
  # period of its chain's clock bounds it in place of a port budget, and a
  # chain may end far from its port.
  set_max_delay $clock_period($clock) -ignore_clock_latency -from $scan_input
  # The same bound from the chain's last flop to its output port.
  set_max_delay $clock_period($clock) -ignore_clock_latency -to $scan_output
  # A chain input has no hold relation in the functional mode. The layout
  # flow keeps its zero minimum delay, so that hold into the first flop of
  # each chain is repaired as the shift mode checks it.
  if {$mode eq "func"} {
    set_false_path -hold -from $scan_input
  }
  # Neither has the output port of a chain.
  set_false_path -hold -to $scan_output
}

# ============================================================================
# Asynchronous inputs
# ============================================================================

# Each of them starts from its clock, at the mode's input budget, so that
# its paths are timed; the bound below then replaces the clock relation.
if {$mode eq "shift"} {
  set async_budget 3000
} else {
  set async_budget 0
}

foreach {reset clock} {rst_core_n clk_core rst_dram_n clk_dram rst_ring_n clk_ring} {
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -max $async_budget [get_ports $reset]
  set_input_delay {*}$reference -min 0             [get_ports $reset]
  # The reset pin is sampled as data by its domain's reset synchronizer. One
  # period of that clock keeps its arrival predictable to a cycle, which the
  # minimum reset length counts on.
  set_max_delay $clock_period($clock) -ignore_clock_latency -from [get_ports $reset]
  # Asynchronous pin: no hold relation to any clock.
  set_false_path -hold -from [get_ports $reset]
}

set reference [at_mean_arrival clk_core]
set_input_delay {*}$reference -max $async_budget [get_ports scan_en]
set_input_delay {*}$reference -min 0             [get_ports scan_en]
if {$mode eq "flow"} {
  # Static in the layout flow: scan_en changes only between shift and
  # capture, with the clocks stopped. One core period bounds its buffer tree.
  set_max_delay $clock_period(clk_core) -ignore_clock_latency -from [get_ports scan_en]
  # Static input: no hold relation to any clock.
  set_false_path -hold -from [get_ports scan_en]
}

# ============================================================================
# Clock domain crossings
# ============================================================================

# The clocks are asynchronous, and clk_dram and clk_ring have no path
# between them. Every crossing is a two-flop synchronizer, a Gray-coded
# pointer or a request with held data.
foreach {from to} {clk_core clk_dram clk_dram clk_core clk_core clk_ring clk_ring clk_core} {
  set bound [expr {min($clock_period($from), $clock_period($to))}]
  # Bounded by the shorter period of the two clocks, so Gray bits and held
  # data settle within one cycle of either side and never arrive after the
  # request that they follow.
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  # Unrelated clocks: no hold relation.
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
