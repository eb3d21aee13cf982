# =============================================================================
# place_timing.tcl : placed timing at the slow corner, worst paths
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_SOURCE).odb
read_sdc $::env(RESULTS_DIR)/$::env(TIMING_SOURCE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)

# Scan enable paths
# The flow's constraints leave scan_en free so that it gets a buffer tree;
# its paths are reported apart and then held at 0, as in functional mode.
set out [open $report w]
puts $out "# Placed timing of $::env(DESIGN_NAME) ($::env(TIMING_SOURCE)), slow corner, ideal clock"
puts $out [format "scan_en_setup_ps %.1f" [worst_slack -max]]
set_case_analysis 0 [get_ports scan_en]
puts $out [format "worst_setup_ps %.1f" [worst_slack -max]]
puts $out [format "tns_ps %.1f" [total_negative_slack -max]]
puts $out [format "worst_hold_ps %.1f" [worst_slack -min]]

# Threshold shares of the standard cells, taps and fill aside
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE" && [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt] } {
    dict incr counts $vt
  }
}
set cells [expr { [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] }]
puts $out [format "cells %d" $cells]
puts $out [format "slvt_pct %.1f" [expr { 100.0 * [dict get $counts SL] / max(1, $cells) }]]
close $out

# Worst endpoints, one path each
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 >> $report
