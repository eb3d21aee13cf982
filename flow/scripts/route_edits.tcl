# =============================================================================
# route_edits.tcl : scan ends and clock leaves edited before detailed routing
# =============================================================================

# These edits need only the placement, so they go in ahead of detailed
# routing, which then routes their nets with the rest. Made on the routed
# level, each took a detailed route of its own, and in the bank's crowded
# spine edge those routes left a short that no later round cleared.

# Scan chain ends
source $::env(FLOW_SCRIPTS)/scan_end.tcl

# Clock leaves
source $::env(FLOW_SCRIPTS)/clock_leaf_split.tcl

# Far scan-chain ends
source $::env(FLOW_SCRIPTS)/scan_end_buffer.tcl
