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

# Where the worst paths run
# Start, end, slack, stages and the length of the path's hops between cells,
# which tells wire from logic.
set out [open $report a]
puts $out "\nWorst paths by place (um): slack, stages, hops, start (x y), end (x y)"
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set places {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if { [catch { set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] }] || $inst == "NULL" } {
      set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
      set box [$term getBBox]
    } else {
      set box [$inst getBBox]
    }
    lappend places [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }
  set hops 0.0
  for { set i 1 } { $i < [llength $places] } { incr i } {
    lassign [lindex $places [expr { $i - 1 }]] x0 y0
    lassign [lindex $places $i] x1 y1
    set hops [expr { $hops + abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  lassign [lindex $places 0] sx sy
  lassign [lindex $places end] ex ey
  puts $out [format "%7.1f ps %3d %7.1f  %-40s (%6.1f %6.1f)  %-40s (%6.1f %6.1f)" \
    [get_property $path_end slack] [expr { [llength $places] / 2 }] $hops \
    [get_full_name [get_property $path_end startpoint]] $sx $sy \
    [get_full_name [get_property $path_end endpoint]] $ex $ey]
}
close $out
