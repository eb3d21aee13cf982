# =============================================================================
# bank_macros.tcl : way pairs, check-bit and tag macros of the bank
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr { [$die dx] / double($dbu) }]
set height [expr { [$die dy] / double($dbu) }]

proc bank_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 910 "Expected one macro matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc put_macro { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Macro pins are M4 bars on the west edge. A macro row goes down to the
# nearest height at which every pin lies on an M4 track.
proc on_track { inst y } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  set track [lindex [$grid getGridY] 0]
  set pitch [expr { [lindex [$grid getGridY] 1] - $track }]
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      set pin [expr { ([[$mterm getBBox] yMin] + [[$mterm getBBox] yMax]) / 2 }]
      break
    }
  }
  set low [expr { round($y * $dbu) + $pin - $track }]
  set low [expr { $low - ($low % $pitch) }]
  return [expr { ($low + $track - $pin) / double($dbu) }]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# Way pairs along the north edge
# The spine is south of the bank. Pins of the macros are on their west edge,
# so the low half of each way is mirrored to face the high half across the
# way's logic channel.
set column [expr { $width / 4.0 }]
for { set way 0 } { $way < 4 } { incr way } {
  set low  [bank_macro "u_data_w${way}_lo\[./\]"]
  set high [bank_macro "u_data_w${way}_hi\[./\]"]
  lassign [macro_size $low] data_w data_h
  set x0 [expr { $way * $column }]
  set y  [on_track $low [expr { $height - $data_h }]]
  put_macro $low  $x0 $y MY
  put_macro $high [expr { $x0 + $column - $data_w }] $y R0
}

# Check-bit row
# The check-bit macros of the end ways sit under their low data macro, flush
# with the channel, so their pins face the channel below the data macros.
# Those of the middle ways (BANK_CHECK_IN_CHANNEL) stand in their own channel,
# BANK_CHECK_CHANNEL_GAP um clear of the low data macro, with their pins
# facing west into the free area under it. Under a middle wall, such a macro
# closed every north-south cut through it below the data row, and the write
# data, the response logic and the far ways' read data that cross there had
# only the band below it and M6 (crossing count 1.00 at x = 119.6 um). Flush
# with the wall inside the channel, its corner met the data macro's and closed
# the cut again (1.04 at x = 68.2 um); with the gap, the free area under the
# low data macro opens into the channel above the macro.
# A macro's supply pins are M4 bars that begin 0.048 um inside its pin edge,
# 0.024 um from the signal pins, and the grid drops a via from each M5 strap
# that crosses them. A strap within BANK_PIN_EDGE_CLEAR um inside the pin edge
# puts its via's M4 pad within M4 spacing of the signal pins (M4.S.2, seen
# at 32 nm on the way 2 check-bit macro at 4.806 um from the low data macro),
# so a macro in a channel moves by whole sites until none is.
proc strap_at_pins { edge inward } {
  lassign $::env(BANK_M5_STRAPS) width spacing pitch offset
  set clear $::env(BANK_PIN_EDGE_CLEAR)
  set low  [expr { $inward > 0 ? $edge : $edge - $clear }]
  set high [expr { $inward > 0 ? $edge + $clear : $edge }]
  set k [expr { int(floor(($low - $offset) / $pitch)) - 1 }]
  for { } { $k <= int(ceil(($high - $offset) / $pitch)) + 1 } { incr k } {
    foreach start [list [expr { $offset + $k * $pitch }] [expr { $offset + $k * $pitch + $width + $spacing }]] {
      if { $start < $high && $start + $width > $low } { return 1 }
    }
  }
  return 0
}

# The second row keeps a gap under the data macros. Abutted, the end pins of
# the two rows lie closer to the other macro than M4 spacing allows a wire.
set row_gap $::env(BANK_MACRO_ROW_GAP)
for { set way 0 } { $way < 4 } { incr way } {
  set check [bank_macro "u_check_w${way}\[./\]"]
  lassign [macro_size $check] check_w check_h
  set orient MY
  if { $way in $::env(BANK_CHECK_IN_CHANNEL) } {
    set site   [expr { [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu) }]
    set orient $::env(BANK_CHECK_CHANNEL_ORIENT)
    set sites  [expr { round($::env(BANK_CHECK_CHANNEL_GAP) / $site) }]
    foreach step {0 -1 1 -2 2 -3 3 -4 4} {
      set check_x [expr { $way * $column + $data_w + ($sites + $step) * $site }]
      set edge    [expr { $orient == "R0" ? $check_x : $check_x + $check_w }]
      if { ![strap_at_pins $edge [expr { $orient == "R0" ? 1 : -1 }]] } { break }
    }
    puts [format "Check-bit macro of way %d in its channel at x = %.3f um, %s, pin edge clear of the M5 straps" \
      $way $check_x $orient]
  } else {
    set check_x [expr { $way * $column + $data_w - $check_w }]
  }
  put_macro $check $check_x [on_track $check [expr { $y - $row_gap - $check_h }]] $orient
}

# Tag macros
# Both tag halves serve every way, so they sit under the high data macros of
# the two middle ways and face those ways' channels.
foreach half {0 1} way {1 2} {
  set tag [bank_macro "u_tag_${half}\[./\]"]
  lassign [macro_size $tag] tag_w tag_h
  put_macro $tag [expr { ($way + 1) * $column - $data_w }] [on_track $tag [expr { $y - $row_gap - $tag_h }]] R0
}

# The gap is for pin access alone: M1 to M4 are blocked across it, short of
# the macros' pin edges, so no route is led through the sliver. Only the part
# under a data macro is blocked; above a check-bit macro in a channel the
# channel is open.
set tech [[ord::get_db] getTech]
set inset [expr { round(0.3 * $dbu) }]
set data_boxes {}
foreach inst [$block getInsts] {
  if { [regexp {^u_data_} [$inst getName]] } { lappend data_boxes [$inst getBBox] }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" || [regexp {^u_data_} [$inst getName]] } { continue }
  set box [$inst getBBox]
  foreach data $data_boxes {
    set x1 [expr { max([$box xMin], [$data xMin]) + $inset }]
    set x2 [expr { min([$box xMax], [$data xMax]) - $inset }]
    if { $x2 <= $x1 } { continue }
    foreach layer {M1 M2 M3 M4} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $x1 [$box yMax] $x2 [expr { round($y * $dbu) }]
    }
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    puts [format "Macro %-28s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}

# B4 registers in their way's channel
# The read data of way w lands in u_ways.way_data[256w+255:256w] and its check
# bits in u_ways.way_check[32w+31:32w]. Each way's registers are held to its
# channel, from the check-bit macro's read pins up to the top of the data
# macros' read pins, all of which are on the channel's edges.
proc read_pins_top { inst } {
  set top 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [string match "rd_out*" [$mterm getName]] } {
      set top [expr { max($top, [[$mterm getBBox] yMax]) }]
    }
  }
  return $top
}

set groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_ways[./]way_data\\?\[(\d+)\\?\]} [$inst getName] -> bit] } {
    dict lappend groups [expr { $bit / 256 }] $inst
  } elseif { [regexp {^u_ways[./]way_check\\?\[(\d+)\\?\]} [$inst getName] -> bit] } {
    dict lappend groups [expr { $bit / 32 }] $inst
  }
}
for { set way 0 } { $way < 4 } { incr way } {
  if { ![dict exists $groups $way] || [llength [dict get $groups $way]] != 288 } {
    utl::error FLW 911 "Way $way should have 288 B4 registers in u_ways."
  }
  set low   [bank_macro "u_data_w${way}_lo\[./\]"]
  set high  [bank_macro "u_data_w${way}_hi\[./\]"]
  set check [bank_macro "u_check_w${way}\[./\]"]
  set region [odb::dbRegion_create $block "way${way}_b4"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [[$low getBBox] xMax] [[$check getBBox] yMin] \
    [[$high getBBox] xMin] [expr { [[$low getBBox] yMin] + [read_pins_top $low] }]
  foreach inst [dict get $groups $way] { $region addInst $inst }
}

# Crossing lanes under the check-bit macros of the end ways
# The band below each such check-bit macro holds no cells, so that its M2 and M4
# tracks are left to the nets that cross the macro between a way's channel
# and its neighbour. With cells there, those nets took M6 over the macro,
# whose free tracks the top's stripes thin to two thirds, and detailed
# routing led some of them round the macro at up to 17 times their length.
foreach inst [$block getInsts] {
  if { ![regexp {^u_check_w(\d)} [$inst getName] -> way] || $way in $::env(BANK_CHECK_IN_CHANNEL) } { continue }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [[$block getDieArea] yMin] [$box xMax] [$box yMin]
  puts [format "Crossing lane under %s: x %.3f to %.3f um" [$inst getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
}
