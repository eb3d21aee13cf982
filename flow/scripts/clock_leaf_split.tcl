# =============================================================================
# clock_leaf_split.tcl : long clock leaves split in two on the routed level
# =============================================================================

# A leaf of the B4 registers in a crowded way channel can stand far from
# half of its registers, whose clock pins then come out near the 60 ps slew
# limit at TT. Each leaf that drives 16 registers or more, the farthest of
# them over 20 um away, gets a copy of its buffer, on the same input, which
# takes the half of the registers farther from it. The copy stands halfway
# from the buffer to those registers: at their centre, the input wire that it
# added to the branch above took that net's transition to 79 ps at TT, over
# the 60 ps clock-path limit. The new buffer is legalized alone and the
# touched nets are routed again.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# At 30 um a leaf of 26 B4 registers 24 um from its buffer, whose wire
# crosses the way 2 check-bit macro, kept 26 clock pins at 69 ps (bank run 11).
set reach [expr { 20 * $dbu }]

set leaves [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } { continue }
  set driver "NULL"
  set loads  {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver $iterm } elseif { [$iterm isClocked] } { lappend loads $iterm }
  }
  if { $driver == "NULL" || [llength $loads] < 16 } { continue }
  if { ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } { continue }
  lassign [[$driver getInst] getLocation] bx by
  set far 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    set far [expr { max($far, abs($x - $bx) + abs($y - $by)) }]
  }
  if { $far > $reach } { dict set leaves [$net getName] 1 }
}

global_route -start_incremental
set moved {}
set added {}
foreach name [dict keys $leaves] {
  set net    [$block findNet $name]
  set driver "NULL"
  set loads  {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver $iterm } else { lappend loads $iterm }
  }
  if { $driver == "NULL" || [llength $loads] < 4 } { continue }
  set buffer [$driver getInst]
  lassign [$buffer getLocation] bx by
  set ranked {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    lappend ranked [list [expr { abs($x - $bx) + abs($y - $by) }] $load]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set far    [lrange $ranked [expr { [llength $ranked] / 2 }] end]
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    lassign [[[lindex $entry 1] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split"]
  $copy setLocation [expr { ($bx + $sum_x / [llength $far]) / 2 }] [expr { ($by + $sum_y / [llength $far]) / 2 }]
  $copy setPlacementStatus PLACED
  set input_net [[$buffer findITerm A] getNet]
  [$copy findITerm A] connect $input_net
  set copy_net [odb::dbNet_create $block "${name}_split"]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach entry $far {
    set load [lindex $entry 1]
    $load disconnect
    $load connect $copy_net
  }
  lappend moved $net $input_net $copy_net
  lappend added $copy
  puts [format "Clock leaf %s split: %d of %d registers to %s" $name [llength $far] [llength $loads] [$copy getName]]
}

if { $added != {} } {
  # Only the new buffers move while they are legalized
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
}
global_route -end_incremental
if { $added != {} } { detailed_route }
puts "Clock leaves split: [llength $added]"
