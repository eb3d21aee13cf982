# =============================================================================
# top_pins.tcl : top ports by edge and interface
# =============================================================================

# The banks fill the die's corners, so every port enters through the spine or
# through the channel between the west and east banks.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bank  [[ord::get_db] findMaster ldu_bank]
set bank_w  [expr { [$bank getWidth] / double($dbu) }]
set bank_h  [expr { [$bank getHeight] / double($dbu) }]
set height  [expr { [[$block getDieArea] dy] / double($dbu) }]
set spine_low  [expr { $bank_h + 1.0 }]
set spine_high [expr { $height - $bank_h - 1.0 }]
set spine_mid  [expr { $height / 2.0 }]

# East edge of the west banks to west edge of the east banks
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ldu_bank" } {
    set box [$inst getBBox]
    if { [$box xMin] == 0 } {
      set channel_low [expr { [$box xMax] / double($dbu) }]
    } else {
      set channel_high [expr { [$box xMin] / double($dbu) }]
    }
  }
}

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

# West: issue, store, scoreboard, register-file writes, reset and clock
set_io_pin_constraint -pin_names [port_names {clk}] \
  -region [format "left:%.3f-%.3f" [expr { $spine_mid - 1.0 }] [expr { $spine_mid + 1.0 }]]
set_io_pin_constraint -pin_names [port_names {ld* st_* sb_* rf* rst_n}] \
  -region [format "left:%.3f-%.3f" $spine_low $spine_high]

# East: L2 credit link
set_io_pin_constraint -pin_names [port_names {l2_*}] \
  -region [format "right:%.3f-%.3f" $spine_low $spine_high]

# South: register port and scan, through the channel
# The pin placer packed these at the channel's east end, one on every track
# of M5 and M7, and the router could not lead them out. They are spread
# evenly over the channel instead, alternately on M5 and M7.
set south [lsort -dictionary [port_names {reg_* scan_*}]]
set span_low  [expr { $channel_low + 0.5 }]
set span_high [expr { $channel_high - 0.5 }]
set step      [expr { ($span_high - $span_low) / [llength $south] }]
set index     0
foreach name $south {
  set layer [expr { $index % 2 ? "M7" : "M5" }]
  place_pin -pin_name $name -layer $layer -location [list [expr { $span_low + ($index + 0.5) * $step }] 0.0] \
    -force_to_die_boundary
  incr index
}
