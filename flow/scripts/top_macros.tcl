# =============================================================================
# top_macros.tcl : banks around the spine, fill macros at its east end
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set tech  [$db getTech]
set die   [$block getDieArea]
set width  [expr { [$die dx] / double($dbu) }]
set height [expr { [$die dy] / double($dbu) }]

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } { lappend found $inst }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

proc put_macro { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Banks
# Bank 0 north-west, 1 north-east, 2 south-west and 3 south-east. The bank's
# ports are on its south edge, so the south banks are mirrored about the x
# axis to face the spine too.
set banks [macros_of ldu_bank]
if { [llength $banks] != 4 } {
  utl::error FLW 940 "Expected four ldu_bank instances, found [llength $banks]."
}
set bank   [$db findMaster ldu_bank]
set bank_w [expr { [$bank getWidth] / double($dbu) }]
set bank_h [expr { [$bank getHeight] / double($dbu) }]
set m5_pitch [expr { [[$tech findLayer M5] getPitchX] / double($dbu) }]
set east_x   [expr { floor(($bank_w + $::env(TOP_CHANNEL)) / $m5_pitch + 1e-6) * $m5_pitch }]
set north_y  [expr { $height - $bank_h }]

foreach inst $banks {
  if { ![regexp {u_bank([0-3])$} [$inst getName] -> index] } {
    utl::error FLW 941 "Bank instance [$inst getName] has no index 0 to 3."
  }
  set x [expr { $index % 2 ? $east_x : 0.0 }]
  if { $index < 2 } {
    put_macro $inst $x $north_y R0
  } else {
    put_macro $inst $x 0.0 MX
  }
}

# Fill macros
# Both sit at the east end of the spine, one above the other, with their pins
# on the west edge facing the miss file. A strip of rows east of them keeps
# the L2 link registers beside the east ports.
set fills [macros_of fakeregfile_128x64]
if { [llength $fills] != 2 } {
  utl::error FLW 942 "Expected two fill macros, found [llength $fills]."
}
set fill   [$db findMaster fakeregfile_128x64]
set fill_w [expr { [$fill getWidth] / double($dbu) }]
set fill_h [expr { [$fill getHeight] / double($dbu) }]
set m4_pitch [expr { [[$tech findLayer M4] getPitchY] / double($dbu) }]
set fill_x [expr { $width - $::env(TOP_FILL_EAST) - $fill_w }]
set fill_y [expr { floor(($bank_h + ($height - 2 * $bank_h) / 2.0 - $fill_h) / $m4_pitch) * $m4_pitch }]
# The two stand a few M4 tracks apart: abutted, the end pins of one lie
# closer to the other than M4 spacing allows a wire. M1 to M4 are blocked
# across the gap, short of the pin edge, so no route runs through it.
set fill_gap [expr { 6 * $m4_pitch }]
foreach inst $fills {
  put_macro $inst $fill_x $fill_y R0
  set fill_y [expr { $fill_y + $fill_h + $fill_gap }]
}
set gap_low  [expr { round(($fill_y - $fill_gap - $fill_h - $fill_gap) * $dbu) }]
set gap_high [expr { $gap_low + round($fill_gap * $dbu) }]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [expr { round(($fill_x + 0.3) * $dbu) }] $gap_low \
    [expr { round(($fill_x + $fill_w - 0.3) * $dbu) }] $gap_high
}

# Channels between the west and east banks
# Soft blockages keep the placer's logic out; buffers that repairs add may
# still be placed there.
foreach y_range [list [list 0.0 $bank_h] [list $north_y $height]] {
  lassign $y_range y_low y_high
  set blockage [odb::dbBlockage_create $block [expr { round($bank_w * $dbu) }] [expr { round($y_low * $dbu) }] \
    [expr { round($east_x * $dbu) }] [expr { round($y_high * $dbu) }]]
  $blockage setSoft
}

foreach inst [concat $banks $fills] {
  set box [$inst getBBox]
  puts [format "Macro %-28s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
