# =============================================================================
# place_congestion.tcl : trial global route of a placed stage
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CONGESTION_SOURCE).odb
read_sdc $::env(RESULTS_DIR)/$::env(CONGESTION_SOURCE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# The routed result is thrown away; only the congestion report is kept.
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)
