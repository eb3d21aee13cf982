# =============================================================================
# bank_pins.tcl : bank ports on the spine edge
# =============================================================================

# The spine runs south of the bank, so every port is on the south edge. The
# top's issue and return logic sits at the west end of the spine, so request
# and response ports take the west half. The clock enters in the middle,
# where the top's tree ends.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr { [[$block getDieArea] dx] / double($dbu) }]
set half  [expr { $width / 2.0 }]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

# The wide buses take a quarter of the edge each, so that their pins and the
# logic behind them spread along the west half instead of crowding its east
# end; store data and byte enables come first, load results second.
set quarter [expr { $width / 4.0 }]
set_io_pin_constraint -pin_names [port_names {req_wdata* req_be*}] \
  -region [format "bottom:0-%.3f" $quarter]
set_io_pin_constraint -pin_names [port_names {rsp_data*}] \
  -region [format "bottom:%.3f-%.3f" $quarter $half]
set_io_pin_constraint -pin_names [port_names {req_valid req_op* req_set* req_tag* req_byte* req_size*
                                              req_signed req_dest* req_lane req_seq*
                                              rsp_valid rsp_op* rsp_hit rsp_lane rsp_dest* rsp_err
                                              rsp_set* rsp_tag* rsp_byte* rsp_size* rsp_signed rsp_seq*}] \
  -region [format "bottom:0-%.3f" $half]
set_io_pin_constraint -pin_names [port_names {clk}] \
  -region [format "bottom:%.3f-%.3f" [expr { $half - 1.0 }] [expr { $half + 1.0 }]]
set_io_pin_constraint -pin_names [port_names {rst_n scan_* ecc_* cfg_*}] \
  -region [format "bottom:%.3f-%.3f" [expr { $half + 2.0 }] $width]

# Pins clear of the M5 straps
# Each strap drops a via stack to the rails in every row. A pin one track
# from it leaves its wire no room to turn onto M4 beside the stack's landing
# pads, so the pins keep BANK_PIN_STRAP_CLEARANCE um from every strap that
# comes within 1 um of the spine edge.
set m5        [[[ord::get_db] getTech] findLayer M5]
set clearance [expr { round($::env(BANK_PIN_STRAP_CLEARANCE) * $dbu) }]
set excluded  {}
set edge_reach [expr { [[$block getDieArea] yMin] + $dbu }]
foreach net [$block getNets] {
  if { ![$net isSpecial] } { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $m5 || [$box yMin] > $edge_reach } { continue }
      lappend excluded [list [expr { [$box xMin] - $clearance }] [expr { [$box xMax] + $clearance }]]
    }
  }
}
if { [llength $excluded] == 0 } {
  utl::error FLW 912 "No M5 strap reaches the spine edge; the power grid must come before the pins."
}
set spans {}
foreach span [lsort -integer -index 0 $excluded] {
  lassign $span low high
  if { [llength $spans] && $low <= [lindex $spans end 1] } {
    lset spans end 1 [expr { max($high, [lindex $spans end 1]) }]
  } else {
    lappend spans $span
  }
}
foreach span $spans {
  lassign $span low high
  append ::env(PLACE_PINS_ARGS) [format " -exclude bottom:%.3f-%.3f" \
    [expr { max(0.0, $low / double($dbu)) }] [expr { min($width, $high / double($dbu)) }]]
}
puts "Spine edge: [llength $spans] spans beside M5 straps kept free of pins"
