# =============================================================================
# scan_swap.tcl : every flip-flop becomes its scan twin
# =============================================================================

source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set enable [$block findBTerm scan_en]
if { $enable == "NULL" || [$enable getNet] == "NULL" } {
  utl::error FLW 920 "The design has no scan_en port to drive the scan enables."
}
set enable_net [$enable getNet]

# Swap
# The twins keep D, CLK and QN, so the functional netlist is unchanged; SE
# goes to scan_en now and SI is stitched after the first global placement.
# The pin lists differ, so each flop is rebuilt under its own name.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set twin [scan_twin_name $name]
  if { $twin != "" } {
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    dict for {pin net} $nets {
      if { $net != "NULL" } { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  } elseif { [regexp {^(DFF|SDF)} $name] && ![is_scan_flop $name] } {
    lappend missing "[$inst getName] ($name)"
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 922 "Flip-flops without a scan twin: [lrange $missing 0 9]"
}
puts "Scan flops swapped: $swapped"
