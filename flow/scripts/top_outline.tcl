# =============================================================================
# top_outline.tcl : top outline from the bank abstract and the spine
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [$db getTech]

foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if { [$candidate getName] == $::env(PLACE_SITE) } { set site $candidate }
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

set bank   [$db findMaster ldu_bank]
set bank_w [expr { [$bank getWidth] / double($dbu) }]
set bank_h [expr { [$bank getHeight] / double($dbu) }]

# Channel between the west and east banks
# The east banks start on an M5 track, so that the pins on their spine edge
# stay on the top's tracks, and the channel is at most TOP_CHANNEL wide.
set m5_pitch [expr { [[$tech findLayer M5] getPitchX] / double($dbu) }]
set east_x   [expr { floor(($bank_w + $::env(TOP_CHANNEL)) / $m5_pitch + 1e-6) * $m5_pitch }]
set width    [expr { ceil(($east_x + $bank_w) / $site_width - 1e-6) * $site_width }]

# Spine
set spine  [expr { round($::env(TOP_SPINE) / $row_height) * $row_height }]
set height [expr { 2 * $bank_h + $spine }]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Top outline: %.3f x %.3f um (banks %.3f x %.3f, channel %.3f, spine %.3f)" \
  $width $height $bank_w $bank_h [expr { $east_x - $bank_w }] $spine]
