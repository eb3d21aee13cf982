# =============================================================================
# scan_end.tcl : each scan chain ends on the flop nearest its port
# =============================================================================

# Ordered by clock leaf, a chain can end far from its scan output, which at
# the top then cannot reach its port within the cycle in the functional
# mode. On the routed level each chain's flop nearest the port's pin is
# moved to the chain's end, by handing three nets round: the nets at its own
# scan input, at its successor's and at the port's pin. The nets are then
# routed again.

source $::env(FLOW_SCRIPTS)/scan_chains.tcl

# The pin that takes a chain's last output: the input of the buffer that
# drives the port alone, or the port. A buffer on the way that also drives
# the design's own logic must keep its net.
proc port_feed { port_name } {
  set bterm  [[ord::get_db_block] findBTerm $port_name]
  set net    [$bterm getNet]
  set driver [driver_of $net]
  if { $driver != "NULL" && [is_repeater [$driver getInst]] && [llength [$net getITerms]] == 1
       && [llength [$net getBTerms]] == 1 } {
    return [list iterm [[$driver getInst] findITerm A]]
  }
  return [list bterm $bterm]
}

set block   [ord::get_db_block]
set changed {}
global_route -start_incremental
foreach chain [trace_scan_chains] {
  lassign $chain bit head tail flops
  lassign [port_feed "scan_out\[$bit\]"] kind end_pin
  lassign [pin_location $kind $end_pin] end_x end_y
  set nearest 0
  set best 1e18
  for {set k 0} {$k < [llength $flops]} {incr k} {
    lassign [[lindex $flops $k] getLocation] x y
    set distance [expr { abs($x - $end_x) + abs($y - $end_y) }]
    if { $distance < $best } { set best $distance; set nearest $k }
  }
  if { $nearest == [llength $flops] - 1 } {
    puts "Scan chain $bit already ends on its flop nearest the port"
    continue
  }
  set moved     [[lindex $flops $nearest] findITerm SI]
  set successor [[lindex $flops [expr { $nearest + 1 }]] findITerm SI]
  set into_moved     [$moved getNet]
  set into_successor [$successor getNet]
  set into_port      [$end_pin getNet]
  foreach pin [list $moved $successor $end_pin] { $pin disconnect }
  $successor connect $into_moved
  $moved connect $into_port
  $end_pin connect $into_successor
  lappend changed $into_moved $into_successor $into_port
  puts [format "Scan chain %d ends on %s, %.1f um from its port" $bit \
    [[lindex $flops $nearest] getName] [expr { $best / double([$block getDbUnitsPerMicron]) }]]
}
foreach net [lsort -unique $changed] {
  if { [$net getWire] != "NULL" } { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route
