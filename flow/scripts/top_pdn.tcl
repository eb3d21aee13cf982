# =============================================================================
# top_pdn.tcl : top power grid from the bumps down to the banks
# =============================================================================

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump mesh
# Each rail has bumps on a 50 um pitch, VSS offset from VDD by half a pitch in
# both axes. M8 and M9 straps of each net repeat TOP_MESH_STRAPS times (odd) a
# bump pitch and alternate, so that one strap of a bump's own net runs under
# its centre and more under the rest of its 16 um pad. The offset places the
# centre line of the first VDD strap. Seven a pitch left 3.0% of drop at the
# banks. Eleven broke the 1.0 um spacing of straps over 1.0 um wide on M8,
# so nine is the most at 1.6 um.
set bump_pitch $::env(TOP_BUMP_PITCH)
set straps     $::env(TOP_MESH_STRAPS)
set mesh_pitch [expr { $bump_pitch / double($straps) }]
set mesh_width 1.6
set mesh_space [expr { $mesh_pitch / 2.0 - $mesh_width }]
set mesh_first [expr { $bump_pitch / 2.0 - ($straps - 1) / 2 * $mesh_pitch }]

# Bank stripes closed to the grid
# The gaps in a bank's M6 obstruction are the tracks it keeps for the top's
# signals. They are blocked while the grid is built, so that no spine M6
# strap runs on across the banks, and opened again afterwards.
set block [ord::get_db_block]
set m6    [[[ord::get_db] getTech] findLayer M6]
set ::grid_blockages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != "ldu_bank" } { continue }
  set closed {}
  foreach box [$master getObstructions] {
    if { [[$box getTechLayer] getName] == "M6" } { lappend closed [list [$box yMin] [$box yMax]] }
  }
  set bank [$inst getBBox]
  set low 0
  foreach band [concat [lsort -integer -index 0 $closed] [list [list [$master getHeight] [$master getHeight]]]] {
    lassign $band bottom top
    if { $bottom > $low } {
      if { [$inst getOrient] == "MX" } {
        set y1 [expr { [$bank yMax] - $bottom }]
        set y2 [expr { [$bank yMax] - $low }]
      } else {
        set y1 [expr { [$bank yMin] + $low }]
        set y2 [expr { [$bank yMin] + $bottom }]
      }
      lappend ::grid_blockages [odb::dbObstruction_create $block $m6 [$bank xMin] $y1 [$bank xMax] $y2]
    }
    set low [expr { max($low, $top) }]
  }
}

# Standard-cell grid
# M1 and M2 rails with M5 and M6 straps as in the bank serve the spine and the
# channels; M7 straps carry the mesh down onto the banks' M6 pins, at half the
# pitch first tried, since each bank draws about 100 mA through them.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch $::env(TOP_M7_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [format %.3f $mesh_space] \
  -pitch [format %.4f $mesh_pitch] -offset [format %.3f $mesh_first]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [format %.3f $mesh_space] \
  -pitch [format %.4f $mesh_pitch] -offset [format %.3f $mesh_first]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the cut spacing between M6 and M7 and
# between M8 and M9, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks
# The bank's M6 straps are its supply pins; the top's M7 straps cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {ldu_bank} -halo 0
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

# Fill macros
define_pdn_grid -name fill -voltage_domains CORE -macro -cells {fakeregfile.*} -halo $::env(MACRO_ROWS_HALO_X)
add_pdn_connect -grid fill -layers {M4 M5}
