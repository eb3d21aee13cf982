# =============================================================================
# scan_end_buffer.tcl : a repeater of its own for a far scan-chain end
# =============================================================================

# After the chain ends move to the flop nearest their port (scan_end.tcl),
# a port can still lie far from that flop, whose output also feeds the
# design's own logic. The wire to the port then slows that output past the
# slew limit, and buffering it in the routed repair costs the logic its
# setup. Each scan-out port fed straight from a flop's net that is over
# SCAN_END_REACH um (50) away gets a buffer (SCAN_END_BUFFER, BUFx4 RVT) beside the flop, which alone drives
# the wire to the port. The new buffers are legalized alone and the touched
# nets are routed again.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach_um    [expr { [info exists ::env(SCAN_END_REACH)] ? $::env(SCAN_END_REACH) : 50 }]
set buffer_cell [expr { [info exists ::env(SCAN_END_BUFFER)] ? $::env(SCAN_END_BUFFER) : "BUFx4_ASAP7_75t_R" }]
set reach [expr { $reach_um * $dbu }]

set added {}
set moved {}
foreach bterm [$block getBTerms] {
  if { ![string match {scan_out*} [$bterm getName]] } { continue }
  set net [$bterm getNet]
  if { $net == "NULL" } { continue }
  # The port's own repeater, if it has one, is the load that moves
  set end_pin $bterm
  set at_port 1
  set feed    $net
  set driver  "NULL"
  foreach iterm [$net getITerms] { if { [$iterm isOutputSignal] } { set driver $iterm } }
  if { $driver != "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]
       && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1 } {
    set end_pin [[$driver getInst] findITerm A]
    set at_port 0
    set feed    [$end_pin getNet]
    set driver  "NULL"
    foreach iterm [$feed getITerms] { if { [$iterm isOutputSignal] } { set driver $iterm } }
  }
  if { $driver == "NULL" || [llength [$feed getITerms]] < 3 } { continue }
  set flop [$driver getInst]
  if { ![[$flop getMaster] isSequential] } { continue }
  lassign [$flop getLocation] fx fy
  if { $at_port } {
    set box [lindex [[lindex [$end_pin getBPins] 0] getBoxes] 0]
    set px [$box xMin]; set py [$box yMin]
  } else {
    lassign [[$end_pin getInst] getLocation] px py
  }
  if { abs($px - $fx) + abs($py - $fy) <= $reach } { continue }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "scan_end_buffer_[llength $added]"]
  $buffer setLocation $fx $fy
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block "scan_end_[llength $added]"]
  $end_pin disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $out
  $end_pin connect $out
  lappend moved $feed $out
  lappend added $buffer
  puts [format "Scan end %s: buffer beside %s, %.1f um from the port" [$bterm getName] [$flop getName] \
    [expr { (abs($px - $fx) + abs($py - $fy)) / double($dbu) }]]
}

if { $added != {} } {
  global_route -start_incremental
  set status [dict create]
  foreach inst [$block getInsts] {
    if { [lsearch -exact $added $inst] >= 0 } { continue }
    dict set status [$inst getName] [$inst getPlacementStatus]
    if { [$inst getPlacementStatus] == "PLACED" } { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {inst_name placement} $status {
    [$block findInst $inst_name] setPlacementStatus $placement
  }
  global_connect
  foreach net [lsort -unique $moved] {
    if { [$net getWire] != "NULL" } { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route
}
puts "Scan ends given a buffer of their own: [llength $added]"
