# =============================================================================
# bank_pdn.tcl : bank power grid and the top's M6 stripes
# =============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 stripes kept for the top
# One third of every M6 period is a routing blockage here and is left open in
# the abstract, so the top routes across the bank on those tracks.
set m6       [$tech findLayer M6]
set period   $::env(BANK_M6_PERIOD)
set m6_pitch [expr { [$m6 getPitchY] / double($dbu) }]
set stripe   [expr { round($period / 3.0 / $m6_pitch) * $m6_pitch }]
set count    0
for { set y 0.0 } { $y < [$core dy] / double($dbu) } { set y [expr { $y + $period }] } {
  set top [expr { min($y + $stripe, [$core dy] / double($dbu)) }]
  odb::dbObstruction_create $block $m6 [$core xMin] [expr { [$core yMin] + round($y * $dbu) }] \
    [$core xMax] [expr { [$core yMin] + round($top * $dbu) }]
  incr count
}
puts [format "M6 stripes for the top: %d of %.3f um at a %.3f um pitch" $count $stripe $period]

# Standard-cell grid
# M6 straps lie in the middle of the part of each period that the bank keeps.
set strap_w  0.288
set strap_sp 0.096
set m6_offset [expr { $stripe + ($period - $stripe - 2 * $strap_w - $strap_sp) / 2.0 }]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $::env(BANK_M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_w -spacing $strap_sp -pitch $period \
  -offset [format %.3f $m6_offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The macros' supply pins are M4 bars across their width; the M5 straps of the
# core grid cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $::env(MACRO_ROWS_HALO_X)
add_pdn_connect -grid sram -layers {M4 M5}
