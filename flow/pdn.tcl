# ============================================================================
# pdn.tcl
# Power grid from M1 rails to M8 and M9 supply straps
# ============================================================================

# Signals stop at M7. The grid uses M1 and M2 rails, M5 and M6 straps, and
# M8 and M9 straps that are the block's supply pins. M6 joins M9 by stacked
# vias where they cross, through small M7 and M8 landings. The macros' M4
# rails join the M5 straps above them.

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

#                              layer  width  spacing  pitch  offset
add_pdn_stripe -grid core -layer M1 -width 0.018                -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018                -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 21.6 -offset 2.0

# The stock via arrays above M6 break the cut spacing rules of V6 and V8,
# so those connections get a wider cut pitch. The V6 cuts are 0.288 um
# long in x and need 0.34 um of pitch there for the 45 nm spacing. The M7
# landing of the M6 to M9 stack may be at most 0.64 um wide, so that stack
# keeps two columns of cuts (0.628 um) instead of spanning the M9 strap.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Macro grids
# ============================================================================

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}

set halo $::env(MACRO_HALO)
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}
