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
