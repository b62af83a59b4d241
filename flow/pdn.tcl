# ============================================================================
# pdn.tcl
# Power grid from M1 rails to M8 and M9 supply straps
# ============================================================================

# Signals stop at M7. The grid uses M1 and M2 rails, M5, M6 and M7 straps, and
# M8 and M9 straps that are the block's supply pins. The macros' M4 rails join
# a denser set of M5 straps above them.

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
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 7.2  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 7.2  -offset 2.0

# The bump feed spreads through M8 and M9, so those straps are as wide as
# the layer allows and 7.2 um apart. M7 straps take the M6 current up at
# every 5.4 um instead of at the M9 crossings alone.
# The stock via arrays above M5 break the cut spacing rules of V6 to V8, so
# those connections get a wider cut pitch. The V6 cuts under a 0.288 um M7
# strap are 0.288 um long in x and need 0.34 um of pitch there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.114}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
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

# The grid halo is half the placement halo, so the rails just outside a
# macro keep M5 straps over them.
set halo [expr {$::env(MACRO_HALO) / 2.0}]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $halo $halo $halo $halo]

# Each staging macro draws about 7 mW from the middle of its M4 rails, so
# the rails get an M5 strap of each net every 1.08 um.
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
