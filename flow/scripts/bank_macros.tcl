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
# Each way's check-bit macro sits under the low data macro, flush with the
# channel, so its pins face the channel below the data macros. The pocket left
# to the west keeps a row gap between neighbouring second-row macros, through
# which the ways' buses cross the bank to the way select.
# The second row keeps a gap under the data macros. Abutted, the end pins of
# the two rows lie closer to the other macro than M4 spacing allows a wire.
set row_gap $::env(BANK_MACRO_ROW_GAP)
for { set way 0 } { $way < 4 } { incr way } {
  set check [bank_macro "u_check_w${way}\[./\]"]
  lassign [macro_size $check] check_w check_h
  put_macro $check [expr { $way * $column + $data_w - $check_w }] [on_track $check [expr { $y - $row_gap - $check_h }]] MY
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
# the macros' pin edges, so no route is led through the sliver.
set tech [[ord::get_db] getTech]
set inset [expr { round(0.3 * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" || [regexp {^u_data_} [$inst getName]] } { continue }
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr { [$box xMin] + $inset }] [$box yMax] \
      [expr { [$box xMax] - $inset }] [expr { round($y * $dbu) }]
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

# Crossing lanes under the check-bit macros
# The band below each check-bit macro holds no cells, so that its M2 and M4
# tracks are left to the nets that cross the macro between a way's channel
# and its neighbour. With cells there, those nets took M6 over the macro,
# whose free tracks the top's stripes thin to two thirds, and detailed
# routing led some of them round the macro at up to 17 times their length.
foreach inst [$block getInsts] {
  if { ![regexp {^u_check_w} [$inst getName]] } { continue }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [[$block getDieArea] yMin] [$box xMax] [$box yMin]
  puts [format "Crossing lane under %s: x %.3f to %.3f um" [$inst getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
}
