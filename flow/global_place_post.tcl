# ============================================================================
# global_place_post.tcl
# Port buffers, scan stitching, repair and spare groups
# ============================================================================

# Port buffering can leave an input out (ring_out_ready once drove an OR2
# directly), and every port must meet its logic through a buffer, so each
# such input gets one at its pin. Legalization places it with the rest.
set block [ord::get_db_block]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer -net_name port_net
  puts "Place: port buffer added on [$bterm getName]"
  incr added
}
puts "Place: $added port buffers added"

source [file join [file dirname [info script]] scan_stitch.tcl]

# ============================================================================
# Setup repair
# ============================================================================

# Timing-driven placement sizes cells for slew and load, and leaves some late
# paths on slower cells than synthesis chose. One setup repair by sizing,
# threshold swaps and buffers restores them before legalization.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -sequence size,buffer,swap,vt_swap

# ============================================================================
# Spare groups
# ============================================================================

# Created after stitching and repair, so the spare flops stay off the chains
# and no repair sees the spares before they are marked.
source [file join [file dirname [info script]] spares.tcl]
spare_create
