# =============================================================================
# bank_views.tcl : bank abstract and one corner's timing view
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

set views  $::env(VIEWS_DIR)
set corner [lindex $::env(CORNERS) 0]
file mkdir $views

# Constraints without driving cells
# The top's own drivers stand at the bank's inputs; a driving cell here would
# be counted into every arc of the view.
set source [open $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).sdc]
set kept   [open $::env(OBJECTS_DIR)/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if { ![regexp {^\s*set_driving_cell} $line] } { puts $kept $line }
}
close $source
close $kept
read_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# A routed bank is extracted, and its SPEF goes with the views; a placed one
# is estimated.
if { [env_var_equals VIEW_EXTRACT 1] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/$::env(DESIGN_NAME)_$corner.spef
  read_spef $views/$::env(DESIGN_NAME)_$corner.spef
} else {
  estimate_parasitics -placement
}

# Timing view
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $views/$::env(DESIGN_NAME)_$corner.lib

if { [env_var_equals VIEW_LEF 1] } {
  # Netlist and constraints
  write_verilog $views/$::env(DESIGN_NAME).v
  write_sdc -no_timestamp $views/$::env(DESIGN_NAME).sdc

  # Abstract
  # The M6 stripes kept for the top are open: their routing blockages become
  # gaps in the M6 obstruction.
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  # Shapes within a micron of the edge stay as they are and the rest is
  # closed, so that the top's router reaches the pins there; layers closed
  # over the whole die hid them (DRT-0073).
  write_abstract_lef -edge_detail 1 $views/$::env(DESIGN_NAME)_closed.lef

  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] == "M6" } {
      lappend stripes [list [$box yMin] [$box yMax]]
    }
  }
  set bands {}
  set low [$die yMin]
  foreach stripe [lsort -integer -index 0 $stripes] {
    lassign $stripe bottom top
    if { $bottom > $low } { lappend bands [list $low $bottom] }
    set low [expr { max($low, $top) }]
  }
  if { $low < [$die yMax] } { lappend bands [list $low [$die yMax]] }

  set closed [open $views/$::env(DESIGN_NAME)_closed.lef]
  set lef    [open $views/$::env(DESIGN_NAME).lef w]
  set in_obs 0
  set layer  ""
  foreach line [split [read $closed] "\n"] {
    if { [regexp {^\s*OBS\s*$} $line] } { set in_obs 1 }
    if { $in_obs && [regexp {^\s*END\s*$} $line] } { set in_obs 0 }
    if { $in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer == "M6" } {
      puts $lef $line
      foreach band $bands {
        lassign $band bottom top
        puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" [expr { [$die xMin] / double($dbu) }] \
          [expr { $bottom / double($dbu) }] [expr { [$die xMax] / double($dbu) }] [expr { $top / double($dbu) }]]
      }
      continue
    }
    if { $in_obs && $layer == "M6" && [regexp {^\s*RECT} $line] } { continue }
    puts $lef $line
  }
  close $closed
  close $lef
  puts "Abstract with [llength $stripes] open M6 stripes: $views/$::env(DESIGN_NAME).lef"
}
