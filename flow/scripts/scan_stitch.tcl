# =============================================================================
# scan_stitch.tcl : scan chains stitched by location
# =============================================================================

source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr { round($::env(SCAN_BAND) * $dbu) }]

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 930 "The design has no scan port $name."
  }
  if { [$bterm getNet] == "NULL" } {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  if { [$iterm getNet] == "NULL" } {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# Order along a path
# The flops are taken in horizontal bands, west to east and back in turn,
# and the path is cut into chains of equal length.
set flops {}
foreach inst [$block getInsts] {
  if { [is_scan_flop [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend flops [list $row $key $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set chains $::env(SCAN_CHAIN_BITS)
set total  [llength $flops]
if { $total < [llength $chains] } {
  utl::error FLW 931 "Only $total scan flops for [llength $chains] chains."
}

# Stitch
# Scan flops have only QN, so each chain inverts at every stage.
set first 0
set index 0
foreach bit $chains {
  set last [expr { [incr index] * $total / [llength $chains] }]
  set previous [port_net "scan_in\[$bit\]"]
  foreach entry [lrange $flops $first [expr { $last - 1 }]] {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # Chain end
  # scan_out is tied low in the RTL, so its tie cell goes and the port takes
  # the chain's last flop.
  set out [$block findBTerm "scan_out\[$bit\]"]
  if { $out == "NULL" } {
    utl::error FLW 932 "The design has no scan port scan_out\[$bit\]."
  }
  set tied [$out getNet]
  if { $tied != "NULL" } {
    $out disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [regexp {^TIE} [[$driver getMaster] getName]]
           && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0 } {
        odb::dbInst_destroy $driver
      }
    }
    if { [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0 } {
      odb::dbNet_destroy $tied
    }
  }
  $out connect $previous
  puts "Scan chain $bit: [expr { $last - $first }] flops"
  set first $last
}
