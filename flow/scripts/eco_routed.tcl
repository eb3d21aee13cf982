# =============================================================================
# eco_routed.tcl : timing and slew repair on the routed level
# =============================================================================

# The routed level after its edits and the repair of its clock nets
# (eco_edits.tcl, net_repair_round.tcl): ECO_CLOCKS names the database that
# the last kept round of the clock-net repair wrote.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_CLOCKS).odb $::env(ECO_CLOCKS).sdc
set_propagated_clock [all_clocks]

# Port budgets on the routed layout
# The budgets count from the mean clock arrival, which routing moves. They
# are read again on extracted parasitics, as sign-off reads them.
# A layout that the router left with faults can't be extracted; the
# repair below routes it again, and its budgets are then read on estimates.
# The extraction reaches the timer only through SPEF; without it the mean
# would be read on no wire at all.
if { [catch { extract_parasitics -ext_model_file $::env(RCX_RULES) }] } {
  estimate_parasitics -placement
} else {
  write_spef $::env(RESULTS_DIR)/6_0_eco_budgets.spef
  read_spef $::env(RESULTS_DIR)/6_0_eco_budgets.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Input ports in the whole unit
# The flat analysis of the unit counts the port budgets from the mean arrival
# over all of its registers, the banks' included. At FF that mean lies up to
# about 27 ps ahead of the top's own, so the inputs' minimum delays are taken
# ECO_INPUT_HOLD_EXTRA ps lower for the repair, and their hold is repaired with
# that much more in hand. The constraints are read again after it, so the
# written SDC keeps the budgets.
if { [info exists ::env(ECO_INPUT_HOLD_EXTRA)] && $::env(ECO_INPUT_HOLD_EXTRA) > 0 } {
  set reference [at_mean_arrival [get_property [lindex [all_clocks] 0] name]]
  set inputs    [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]
  set_input_delay {*}$reference -min [expr { -$::env(ECO_INPUT_HOLD_EXTRA) }] $inputs
  puts "Input ports: minimum delay -$::env(ECO_INPUT_HOLD_EXTRA) ps on [llength $inputs] ports for the hold repair"
}

# Every path, scan_en's own included
# The flow's constraints leave scan_en free, as the shift mode does, so its
# paths to the scan flip-flops and clock gates are repaired with the rest.

# Repair on extracted parasitics
# Sign-off's own extraction read hold up to 5 ps worse than this session at
# the bank's inputs, so hold keeps that much more in hand here.
repair_routed_timing \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin  [expr { $::env(ECO_HOLD_MARGIN) + 5 }]

# The inputs' budgets as the constraints give them, for the written SDC
if { [info exists ::env(ECO_INPUT_HOLD_EXTRA)] && $::env(ECO_INPUT_HOLD_EXTRA) > 0 } {
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}

orfs_write_db  $::env(RESULTS_DIR)/6_0_eco_timed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_timed.sdc
