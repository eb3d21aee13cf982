# =============================================================================
# top_channel.tcl : channel between the banks kept to buffers
# =============================================================================

# The soft blockages over the channel (those of no macro) keep the global
# placer out, but timing repair and legalization can still put logic there.
# Such cells move to the nearer spine edge. Legalization then runs with the channel closed by a hard
# blockage and its buffers held in place, and the channel opens again.
set block [ord::get_db_block]
set moved {}
set held  {}
set closed {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] || [$blockage getInstance] != "NULL" } { continue }
  set box [$blockage getBBox]
  set from_south [expr { [$box yMin] == [[$block getDieArea] yMin] }]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "CORE" } { continue }
    set cell [$inst getBBox]
    if { [$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] ||
         [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax] } { continue }
    if { [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]] } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    } else {
      set y [expr { $from_south ? [$box yMax] : [$box yMin] - [$master getHeight] }]
      $inst setLocation [$cell xMin] $y
      lappend moved $inst
    }
  }
  lappend closed [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if { [llength $moved] > 0 } {
  detailed_placement
}
foreach blockage $closed { odb::dbBlockage_destroy $blockage }
foreach inst $held { $inst setPlacementStatus PLACED }
puts "Cells moved out of the bank channel: [llength $moved], buffers kept there: [llength $held]"
