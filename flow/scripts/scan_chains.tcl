# =============================================================================
# scan_chains.tcl : scan chains traced from their ports
# =============================================================================

source $::env(FLOW_SCRIPTS)/scan_cells.tcl

# Repeaters followed between two flops of a chain. Under the 160 ps
# transition limit a flop whose output also fans out to a wide functional net
# reached the next scan input eleven buffers deep at the top.
set ::scan_trace_depth 30

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return "NULL"
}

proc is_repeater { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# The next scan input behind a net, through buffers and inverters
proc next_scan_input { net depth } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SI" && [is_scan_flop [[$inst getMaster] getName]] } {
      return $iterm
    }
  }
  if { $depth >= $::scan_trace_depth } { return "NULL" }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { ![is_repeater $inst] } { continue }
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" } { continue }
    set found [next_scan_input $output [expr { $depth + 1 }]]
    if { $found != "NULL" } { return $found }
  }
  return "NULL"
}

# The pin behind a net that leads to a scan output port, through repeaters
# A net that reaches the scan-out port alone, through repeaters that drive
# nothing else
proc scan_only { net port depth } {
  if { $depth >= $::scan_trace_depth } { return 0 }
  set found 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] != $port } { return 0 }
    set found 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { ![is_repeater $inst] } { return 0 }
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" || ![scan_only $output $port [expr { $depth + 1 }]] } { return 0 }
    set found 1
  }
  return $found
}

# The pin at which a chain's last flop reaches the scan-out port: the port
# itself, or the input of the first repeater on the way whose output serves
# the port alone. Where the timing repair has shared a repeater between the
# port and functional loads, the pin lies past it, so that moving the pin to
# another flop leaves the functional loads where they are.
proc scan_out_pin { net port depth } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == $port } { return [list bterm $bterm] }
  }
  if { $depth >= $::scan_trace_depth } { return {} }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { ![is_repeater $inst] } { continue }
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" } { continue }
    set deeper [scan_out_pin $output $port [expr { $depth + 1 }]]
    if { $deeper == {} } { continue }
    if { [scan_only $output $port [expr { $depth + 1 }]] } { return [list iterm $iterm] }
    return $deeper
  }
  return {}
}

proc trace_scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach bit $::env(SCAN_CHAIN_BITS) {
    set port [$block findBTerm "scan_in\[$bit\]"]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      utl::error FLW 940 "scan_in\[$bit\] is not connected."
    }
    set si [next_scan_input [$port getNet] 0]
    if { $si == "NULL" } { utl::error FLW 941 "No scan flop behind scan_in\[$bit\]." }
    set head [$si getNet]
    set flops {}
    set tail {}
    while { $si != "NULL" } {
      set inst [$si getInst]
      lappend flops $inst
      set qn [[$inst findITerm QN] getNet]
      if { $qn == "NULL" } { utl::error FLW 942 "[$inst getName] has no QN net." }
      set tail [scan_out_pin $qn "scan_out\[$bit\]" 0]
      if { $tail != {} } { break }
      set si [next_scan_input $qn 0]
    }
    if { $tail == {} } {
      set loads [lmap iterm [$qn getITerms] { list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] }]
      utl::error FLW 943 "Chain $bit stops after [llength $flops] flops at [$inst getName], whose QN drives $loads."
    }
    lappend chains [list $bit $head $tail $flops]
  }
  return $chains
}

proc pin_location { kind pin } {
  if { $kind == "bterm" } {
    set box [$pin getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return [[$pin getInst] getLocation]
}
