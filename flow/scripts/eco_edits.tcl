# =============================================================================
# eco_edits.tcl : scan-chain ends edited on the routed level
# =============================================================================

# The first session of the routed repair: scan-chain ends moved and far
# scan-chain ends buffered, each routed again. The session writes its
# database only when the router leaves no violation; it gets two more tries. The nets over their transition limit are then repaired round by
# round (net_repair_round.tcl), clock nets before the timing repair
# (eco_routed.tcl), which sees their new arrivals, and other nets after it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# Scan chain ends
source $::env(FLOW_SCRIPTS)/scan_end.tcl

# Far scan-chain ends
remove_fillers
source $::env(FLOW_SCRIPTS)/scan_end_buffer.tcl

if { [catch { detailed_route_num_drvs } drvs] } {
  detailed_route
  set drvs [detailed_route_num_drvs]
}
for { set try 1 } { $drvs != 0 && $try <= 2 } { incr try } {
  puts "Routed edits: $drvs violations left; routing again ($try of 2)"
  detailed_route
  set drvs [detailed_route_num_drvs]
}
puts "Routed edits: $drvs violations left"
if { $drvs != 0 } {
  error "the routed edits left $drvs violations"
}

orfs_write_db  $::env(RESULTS_DIR)/6_0_eco_edits.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_edits.sdc
