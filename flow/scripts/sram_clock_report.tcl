# =============================================================================
# sram_clock_report.tcl : SRAM clock lead on the routed level
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Clock arrival at one pin, early or late, in one scene
proc clock_arrival { pin scene bound } {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if { ![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "no rising clock arrival at [get_full_name $pin] in scene $scene"
  }
  if { $bound == "early" } { return $early }
  return $late
}

# SRAM clock pins and the registers that launch into each macro
set block  [ord::get_db_block]
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fake* [$master getName]] } { continue }
  foreach iterm [$inst getITerms] {
    if { [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] } {
      dict lappend macros [$inst getName] [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}

set out [open $::env(REPORTS_DIR)/6_sram_clock_lead.rpt w]
puts $out "SRAM clock lead over launching registers on the routed level, extracted"
puts $out "(early launch against late SRAM clock, derates included; required $::env(SRAM_CLOCK_LEAD) ps at fast)"
puts $out [format "%-32s %7s %6s %12s %10s %8s" SRAM launch scene register_ps sram_ps lead_ps]
set worst [dict create]
dict for {name clock_pins} $macros {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if { [lsearch -exact $clock_pins [get_full_name $pin]] < 0 } { lappend inputs $pin }
  }
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if { [get_property $start is_register_clock] } { lappend launch $start }
  }
  foreach scene {fast slow} {
    set earliest 1e9
    foreach pin $launch { set earliest [expr { min($earliest, [clock_arrival $pin $scene early]) }] }
    set sram -1e9
    foreach pin $clock_pins { set sram [expr { max($sram, [clock_arrival [get_pins $pin] $scene late]) }] }
    set lead [expr { $earliest - $sram }]
    puts $out [format "%-32s %7d %6s %12.1f %10.1f %8.1f" $name [llength $launch] $scene $earliest $sram $lead]
    if { ![dict exists $worst $scene] || $lead < [dict get $worst $scene] } { dict set worst $scene $lead }
  }
}
dict for {scene lead} $worst { puts $out [format "worst lead at %s: %.1f ps" $scene $lead] }
close $out
