# =============================================================================
# eco_finish.tcl : fillers and supplies after the routed repair
# =============================================================================

# The last session of the routed repair: the database that the last kept
# round of the data-net repair wrote (ECO_LAST) gets its fillers and
# supply connections back, and stands as 6_1_fill for the final report.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_LAST).odb $::env(ECO_LAST).sdc

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
