# ============================================================================
# views.tcl
# Hand-off views of one corner and mode
# ============================================================================

# One session per corner and mode, so that a timing model holds that
# corner's delays alone. VIEW_CORNER is SS, TT or FF, VIEW_MODE func or
# shift, and VIEW_PART model or constraints.

set name   $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set part   $::env(VIEW_PART)
set folder $::env(VIEW_DIR)

# ============================================================================
# Libraries and layout
# ============================================================================

set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
if {![dict exists $libraries $corner]} {
  error "views.tcl: corner $corner is not SS, TT or FF"
}
if {$mode ni {func shift} || $part ni {model constraints}} {
  error "views.tcl: mode $mode or part $part unknown"
}
# The macros have one typical view, derated by the constraints.
foreach library [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# The kit has one set of extraction rules, so the corners share wires and
# differ in their cells. Timing sees the extracted wires only once they are
# read back, and the constraints need them too, since port budgets count
# from the mean clock arrival.
extract_parasitics -ext_model_file $::env(RCX_RULES)
if {$part eq "model" && $mode eq "func"} {
  set parasitics $folder/${name}_$corner.spef
} else {
  set parasitics $folder/scratch_${corner}_${mode}_$part.spef
}
write_spef $parasitics
read_spef $parasitics
if {![string match ${name}_* [file tail $parasitics]]} {
  file delete $parasitics
}

# ============================================================================
# Constraints after the tree
# ============================================================================

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# The constraints are written from the full set, driving cells included,
# and the model from constraints without the driving cell, which
# write_timing_model would count into every arc.
if {$part eq "constraints"} {
  write_sdc -no_timestamp $folder/${name}_$mode.sdc
} else {
  write_timing_model -library_name ${name}_${corner}_$mode $folder/${name}_${corner}_$mode.lib
}

# ============================================================================
# Abstract and netlist
# ============================================================================

if {$part eq "model" && $corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $folder/$name.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]
          || [string match {TAPCELL*} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $folder/$name.v
}
