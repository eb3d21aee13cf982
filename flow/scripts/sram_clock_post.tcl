# =============================================================================
# sram_clock_post.tcl : early SRAM clock branch, constraints again, repair
# =============================================================================

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set lead_min $::env(SRAM_CLOCK_LEAD)
set lead_aim [expr { $lead_min + $::env(SRAM_CLOCK_LEAD_MARGIN) }]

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

# Registers that launch into each SRAM
set ::sram_launch [dict create]
foreach name $::sram_clock_pins {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if { [get_full_name $pin] != "$name/clk" } { lappend inputs $pin }
  }
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if { [get_property $start is_register_clock] } { lappend launch $start }
  }
  dict set ::sram_launch $name $launch
}

# Lead of each SRAM clock pin over its earliest launching register
proc sram_leads { scene } {
  set leads {}
  foreach name $::sram_clock_pins {
    set earliest 1e9
    foreach pin [dict get $::sram_launch $name] {
      set earliest [expr { min($earliest, [clock_arrival $pin $scene early]) }]
    }
    set sram [clock_arrival [get_pins $name/clk] $scene late]
    lappend leads [list $name [llength [dict get $::sram_launch $name]] $earliest $sram \
      [expr { $earliest - $sram }]]
  }
  return $leads
}

proc worst_lead { scene } {
  set worst 1e9
  foreach lead [sram_leads $scene] { set worst [expr { min($worst, [lindex $lead 4]) }] }
  return $worst
}

proc report_leads { out title } {
  puts $out "\n$title"
  puts $out [format "%-24s %7s %6s %12s %10s %8s" scene/SRAM launch scene register_ps sram_ps lead_ps]
  foreach scene {fast slow} {
    foreach lead [sram_leads $scene] {
      lassign $lead name count earliest sram lead_ps
      puts $out [format "%-24s %7d %6s %12.1f %10.1f %8.1f" $name $count $scene $earliest $sram $lead_ps]
    }
  }
}

# Early branch
# A root buffer beside the register tree's root takes the clock from the
# same net; the tree builder then builds the SRAM branch below it alone.
set root_net [$block findNet $::sram_clock_net]
set anchor ""
foreach iterm [$root_net getITerms] {
  if { [$iterm isInputSignal] || [$iterm isClocked] || [[$iterm getMTerm] getSigType] == "CLOCK" } {
    set anchor [$iterm getInst]
    break
  }
}
lassign [$anchor getLocation] anchor_x anchor_y
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_ROOT_CELL)] sram_clock_root]
$root setLocation $anchor_x $anchor_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $root_net
set branch [odb::dbNet_create $block sram_clock]
$branch setSigType CLOCK
[$root findITerm Y] connect $branch
foreach name $::sram_clock_pins {
  [[$block findInst $name] findITerm clk] connect $branch
}
clock_tree_synthesis -clk_nets sram_clock {*}$::env(SRAM_CTS_ARGS)
set_dont_touch [get_cells sram_clock_root]
estimate_parasitics -placement

# Delayed leaves for the launching registers
# Where the branch alone leads by too little at the fast corner, the clock
# pins of the registers that drive the SRAMs get a buffer ahead of them on
# their own leaf net, one stage at a time. The registers that capture the
# SRAMs' outputs stay on the plain tree, so their hold margin is kept.
set launch_pins {}
foreach name $::sram_clock_pins {
  foreach pin [dict get $::sram_launch $name] { dict set launch_pins [get_full_name $pin] 1 }
}
set launch_pins [dict keys $launch_pins]
set stages  0
set delays  {}
while { [worst_lead fast] < $lead_aim && $stages < $::env(SRAM_CLOCK_DELAY_MAX) } {
  set by_net [dict create]
  foreach name $launch_pins {
    dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $name]]] $name
  }
  dict for {net pins} $by_net {
    set delay [insert_buffer -buffer_cell $::env(SRAM_CLOCK_DELAY_CELL) -load_pins [get_pins $pins] \
      -buffer_name launch_delay -net_name launch_clock]
    lappend delays [get_full_name $delay]
  }
  incr stages
  estimate_parasitics -placement
}
if { $delays != {} } { set_dont_touch [get_cells $delays] }
puts [format "SRAM clock branch: %d delay stages (%d buffers) ahead of %d launching registers, lead %.1f ps at fast" \
  $stages [llength $delays] [llength $launch_pins] [worst_lead fast]]

# Constraints again
# Port delays count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_sram_clock_lead.rpt w]
puts $report "SRAM clock lead over launching registers (required $lead_min ps at fast, aim $lead_aim)"
puts $report "Delay stages ahead of [llength $launch_pins] launching registers: $stages, [llength $delays] cells of $::env(SRAM_CLOCK_DELAY_CELL)"
report_leads $report "Before timing repair"
flush $report

# Timing repair, both corners
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement

report_leads $report "After timing repair and legalizing"
foreach scene {slow fast} {
  puts $report [format "\n%s: worst setup %.1f ps, worst hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $report
report_clock_latency -corner fast
report_clock_latency -corner slow

set final [worst_lead fast]
if { $final < $lead_min } {
  error [format "SRAM clock lead %.1f ps at fast is under %s ps" $final $lead_min]
}
