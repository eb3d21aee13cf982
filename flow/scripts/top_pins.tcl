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
set_io_pin_constraint -pin_names [port_names {reg_* scan_*}] \
  -region [format "bottom:%.3f-%.3f" [expr { $channel_low + 0.5 }] [expr { $channel_high - 0.5 }]]
