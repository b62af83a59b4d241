# ============================================================================
# views.tcl
# Hand-off timing view, parasitics and constraints of one corner
# ============================================================================

# One session per corner, so that the model holds that corner's delays
# alone. VIEW_CORNER is SS, TT or FF and VIEW_MODE func or shift.

set name   $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set folder $::env(VIEW_DIR)

# ============================================================================
# Libraries and layout
# ============================================================================

set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
if {![dict exists $libraries $corner]} {
  error "views.tcl: corner $corner is not SS, TT or FF"
}
# The macros have one typical view, derated by the constraints.
foreach library [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# The kit has one set of extraction rules, so the corners share wires and
# differ in their cells.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/${name}_$corner.spef

# ============================================================================
# Constraints after the tree
# ============================================================================

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

if {$mode eq "func"} {
  write_timing_model -library_name ${name}_$corner $folder/${name}_$corner.lib
}
if {$corner eq "SS"} {
  write_sdc -no_timestamp $folder/${name}_$mode.sdc
}

# ============================================================================
# Abstract and netlist
# ============================================================================

if {$corner eq "SS" && $mode eq "func"} {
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
