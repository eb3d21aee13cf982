# =============================================================================
# place_congestion.tcl : trial global route of a placed stage
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CONGESTION_SOURCE).odb
read_sdc $::env(RESULTS_DIR)/$::env(CONGESTION_SOURCE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# The routed copy is thrown away; only its crowded places are kept.
set clean [check_routability -allow_congestion -report_file $::env(CONGESTION_REPORT)]
puts "Routable without overflow: $clean"
