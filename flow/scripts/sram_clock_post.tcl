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
foreach clock_pin $::sram_clock_pins {
  set name [file dirname $clock_pin]
  if { [dict exists $::sram_launch $name] } { continue }
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if { [lsearch -exact $::sram_clock_pins [get_full_name $pin]] < 0 } { lappend inputs $pin }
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
  dict for {name launch} $::sram_launch {
    set earliest 1e9
    foreach pin $launch {
      set earliest [expr { min($earliest, [clock_arrival $pin $scene early]) }]
    }
    set sram -1e9
    foreach clock_pin $::sram_clock_pins {
      if { [file dirname $clock_pin] == $name } {
        set sram [expr { max($sram, [clock_arrival [get_pins $clock_pin] $scene late]) }]
      }
    }
    lappend leads [list $name [llength $launch] $earliest $sram [expr { $earliest - $sram }]]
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
foreach clock_pin $::sram_clock_pins {
  [[$block findInst [file dirname $clock_pin]] findITerm [file tail $clock_pin]] connect $branch
}
clock_tree_synthesis -clk_nets sram_clock {*}$::env(SRAM_CTS_ARGS)
estimate_parasitics -placement

# Delay ahead of the branch
# Where the register tree is long, as at a level that balances a block's
# insertion delay, the branch leads by far more than it needs, which costs
# setup on the macros' inputs. Buffers then go in ahead of the branch root.
set lead_max [expr { $lead_aim + $::env(SRAM_CLOCK_LEAD_SPAN) }]
set early  0
set chain  {}
while { [worst_lead fast] > $lead_max && $early < $::env(SRAM_CLOCK_DELAY_MAX) } {
  set delay [insert_buffer -buffer_cell $::env(SRAM_CLOCK_DELAY_CELL) -load_pins [get_pins sram_clock_root/A] \
    -buffer_name sram_delay -net_name sram_clock_delay]
  lappend chain [get_full_name $delay]
  incr early
  estimate_parasitics -placement
}
set_dont_touch [get_cells [concat sram_clock_root $chain]]

# Clock gates of the SRAM capture registers
# Registers that take the SRAMs' read data straight from their pins would
# miss hold at the slow corner by the whole lead, which grows faster there
# than on the wire-heavy SRAM branch. Their clock gate is fed from part way
# along the delay below.
proc clock_driver { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } { return "NULL" }
  foreach driver [$net getITerms] {
    if { [$driver isOutputSignal] } { return [$driver getInst] }
  }
  return "NULL"
}

proc clock_sinks { inst } {
  set sinks {}
  set queue [list $inst]
  while { $queue != {} } {
    set queue [lassign $queue node]
    foreach output [$node getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] == "NULL" } { continue }
      foreach load [[$output getNet] getITerms] {
        if { [$load isOutputSignal] } { continue }
        set cell [$load getInst]
        if { [[$load getMTerm] getSigType] == "CLOCK" || [$load isClocked] } {
          lappend sinks [string map {\\ {}} [$cell getName]]
        } elseif { [regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]] } {
          lappend queue $cell
        }
      }
    }
  }
  return $sinks
}

set outputs {}
foreach clock_pin $::sram_clock_pins {
  foreach pin [get_pins -of_objects [get_cells [file dirname $clock_pin]] -filter "direction == output"] {
    lappend outputs $pin
  }
}
set capture [dict create]
foreach end [get_fanout -from $outputs -endpoints_only -levels 2] {
  dict set capture [string map {\\ {}} [get_full_name [get_cells -of_objects $end]]] 1
}
set gates [dict create]
set by_name [dict create]
foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
foreach name [dict keys $capture] {
  if { ![dict exists $by_name $name] } { continue }
  set inst [dict get $by_name $name]
  if { [[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isClocked] } { continue }
    set node [clock_driver $iterm]
    while { $node != "NULL" && ![string match ICG* [[$node getMaster] getName]] } {
      set input ""
      foreach candidate [$node getITerms] { if { [$candidate isInputSignal] } { set input $candidate } }
      if { $input == "" } { set node "NULL"; break }
      set node [clock_driver $input]
    }
    if { $node != "NULL" } { dict incr gates [$node getName] }
  }
}
set exempt {}
dict for {gate count} $gates {
  set sinks [clock_sinks [$block findInst $gate]]
  set caught 0
  foreach sink $sinks { if { [dict exists $capture $sink] } { incr caught } }
  if { [llength $sinks] > 0 && $caught >= 0.9 * [llength $sinks] } { lappend exempt $gate }
  puts [format "Clock gate %s: %d of %d registers take SRAM read data" $gate $caught [llength $sinks]]
}

# Delay ahead of the register tree
# Where the branch leads by too little at the fast corner, buffers go in
# between the clock net and the register tree's root, one at a time, so the
# port registers stay together.
set stages 0
set tail   $root_net
set delays {}
# The delay aims past the lead by a reserve that the trims below take off
# again at the fast corner: by what one trim buffer takes off, so that every
# macro can take one, or by SRAM_CLOCK_TRIM_RESERVE ps where the trims are
# chosen from a list of cells.
if { [info exists ::env(SRAM_CLOCK_TRIM_CELLS)] } {
  set delay_aim [expr { $lead_aim + $::env(SRAM_CLOCK_TRIM_RESERVE) }]
} else {
  set delay_aim [expr { $lead_aim + $::env(SRAM_CLOCK_TRIM_STEP) }]
}
while { [worst_lead fast] < $delay_aim && $stages < $::env(SRAM_CLOCK_DELAY_MAX) } {
  set loads {}
  foreach iterm [$tail getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || [$inst getName] in {sram_clock_root capture_clock_root} } { continue }
    if { [string match sram_delay* [$inst getName]] } { continue }
    lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  set delay [insert_buffer -buffer_cell $::env(SRAM_CLOCK_DELAY_CELL) -load_pins $loads \
    -location [list [expr { $anchor_x / double($dbu) }] [expr { $anchor_y / double($dbu) }]] \
    -buffer_name clock_delay -net_name clock_delay]
  set delay [$block findInst [get_full_name $delay]]
  set tail  [[$delay findITerm Y] getNet]
  lappend delays [$delay getName]
  incr stages
  estimate_parasitics -placement
}
# The capture gates take their clock from within the delay, a few stages
# short of its end, through a buffer of their own. Taken ahead of the whole
# delay they would pull the mean clock arrival away from the port registers.
if { $exempt != {} && $stages > 0 } {
  set tap [expr { max(0, $stages - $::env(SRAM_CAPTURE_EARLY)) }]
  if { $tap == 0 } {
    set tap_net $root_net
  } else {
    set tap_net [[[$block findInst [lindex $delays [expr { $tap - 1 }]]] findITerm Y] getNet]
  }
  set capture_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_ROOT_CELL)] capture_clock_root]
  $capture_root setLocation $anchor_x $anchor_y
  $capture_root setPlacementStatus PLACED
  [$capture_root findITerm A] connect $tap_net
  set capture_net [odb::dbNet_create $block capture_clock]
  $capture_net setSigType CLOCK
  [$capture_root findITerm Y] connect $capture_net
  foreach gate $exempt {
    set iterm [[$block findInst $gate] findITerm CLK]
    $iterm disconnect
    $iterm connect $capture_net
  }
  lappend delays capture_clock_root
  estimate_parasitics -placement
}
if { $delays != {} } { set_dont_touch [get_cells $delays] }

# Trim of each macro's lead
# The branch's own skew leaves most macros leading by more than the one that
# set the delay. Each macro whose lead is over the aim by a trim step gets
# buffers of its own ahead of its clock pin. That keeps the lead at the slow
# corner, and with it the hold of the SRAM read data there, as small as the
# fast corner allows.
proc macro_lead { name scene } {
  set earliest 1e9
  foreach pin [dict get $::sram_launch $name] {
    set earliest [expr { min($earliest, [clock_arrival $pin $scene early]) }]
  }
  set sram -1e9
  foreach clock_pin $::sram_clock_pins {
    if { [file dirname $clock_pin] == $name } {
      set sram [expr { max($sram, [clock_arrival [get_pins $clock_pin] $scene late]) }]
    }
  }
  return [expr { $earliest - $sram }]
}

proc remove_trim { head feed buffer } {
  set block [ord::get_db_block]
  set inst [$block findInst $buffer]
  set trim_net [[$inst findITerm Y] getNet]
  $head disconnect
  $head connect $feed
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $trim_net
  estimate_parasitics -placement
}

set trims {}
if { [info exists ::env(SRAM_CLOCK_TRIM_CELLS)] } {
  # Lead window
  # The lead must hold at the fast corner (the macros' input hold) and be
  # small at the slow corner (the hold of the read data into B4). The delay
  # ahead of the register tree is SLVT, whose delay grows by about 1.55 times
  # from FF to SS; a small RVT buffer on a macro's clock pin grows by 2 to 2.7
  # times. Each trim therefore takes more off the lead at SS than at FF, and
  # the trims of each macro take its lead at FF down to the aim as closely as
  # the cells allow: SRAM_CLOCK_TRIM_CELLS are tried in their order, those
  # whose delay grows most first, and the first that keeps the lead at FF at
  # or above the aim and the slew within SRAM_CLOCK_TRIM_SLEW ps at every pin
  # of the macro's trims is kept. A macro's first trim stands beside the
  # branch's driver and drives the wire to the macro; each further one goes in
  # ahead of it, beside it.
  foreach clock_pin $::sram_clock_pins {
    set name [file dirname $clock_pin]
    set earliest 1e9
    foreach launch [dict get $::sram_launch $name] {
      set earliest [expr { min($earliest, [clock_arrival $launch fast early]) }]
    }
    set head   [[$block findInst $name] findITerm [file tail $clock_pin]]
    set chain  [list [get_pins $clock_pin]]
    for {set step 0} {$step < $::env(SRAM_CLOCK_TRIM_MAX)} {incr step} {
      set kept ""
      set feed [$head getNet]
      lassign [[clock_driver $head] getLocation] driver_x driver_y
      set head_pin [get_pins [string map {\\ {}} [[$head getInst] getName]]/[[$head getMTerm] getName]]
      foreach cell $::env(SRAM_CLOCK_TRIM_CELLS) {
        set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins $head_pin \
          -buffer_name sram_trim -net_name sram_trim \
          -location [list [expr { $driver_x / double($dbu) }] [expr { $driver_y / double($dbu) }]]]]
        estimate_parasitics -placement
        set lead [expr { $earliest - [clock_arrival [get_pins $clock_pin] fast late] }]
        set slew 0
        foreach pin [concat $chain [list [get_pins $buffer/A]]] {
          set slew [expr { max($slew, [get_property $pin slew_max]) }]
        }
        if { $lead >= $lead_aim && $slew <= $::env(SRAM_CLOCK_TRIM_SLEW) } {
          set kept $buffer
          break
        }
        remove_trim $head $feed $buffer
      }
      if { $kept == "" } { break }
      lappend trims $kept
      lappend chain [get_pins $kept/A]
      set head [[$block findInst $kept] findITerm A]
    }
  }
} else {
  # A trim that takes the lead under the aim is taken out again.
  foreach clock_pin $::sram_clock_pins {
    set name [file dirname $clock_pin]
    for {set step 0} {$step < $::env(SRAM_CLOCK_TRIM_MAX)} {incr step} {
      if { [macro_lead $name fast] < $lead_aim + $::env(SRAM_CLOCK_TRIM_STEP) } { break }
      # The trim stands beside the branch's driver, so that it adds no cell
      # to the crowded rows at the macro's pins.
      set pin    [[$block findInst $name] findITerm [file tail $clock_pin]]
      set feed   [$pin getNet]
      lassign [[clock_driver $pin] getLocation] driver_x driver_y
      set buffer [get_full_name [insert_buffer -buffer_cell $::env(SRAM_CLOCK_TRIM_CELL) \
        -load_pins [get_pins $clock_pin] -buffer_name sram_trim -net_name sram_trim \
        -location [list [expr { $driver_x / double($dbu) }] [expr { $driver_y / double($dbu) }]]]]
      estimate_parasitics -placement
      if { [macro_lead $name fast] >= $lead_aim } {
        lappend trims $buffer
        continue
      }
      remove_trim $pin $feed $buffer
      break
    }
  }
}
if { $trims != {} } { set_dont_touch [get_cells $trims] }
puts [format "SRAM clock branch: %d delay stages ahead of the register tree, %d capture clock gates, %d trim buffers, lead %.1f ps at fast" \
  $stages [llength $exempt] [llength $trims] [worst_lead fast]]

# Scan chains in order of their clock leaves
if { ![info exists ::env(SCAN_ORDER_BY_LEAF)] || $::env(SCAN_ORDER_BY_LEAF) } {
  source $::env(FLOW_SCRIPTS)/scan_order.tcl
}

# Constraints again
# Port delays count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_sram_clock_lead.rpt w]
puts $report "SRAM clock lead over launching registers (required $lead_min ps at fast, aim $lead_aim)"
puts $report "Delay stages ahead of the register tree: $stages ($::env(SRAM_CLOCK_DELAY_CELL)), capture clock gates, $::env(SRAM_CAPTURE_EARLY) stages short of its end: $exempt"
puts $report "Delay stages ahead of the SRAM branch: $early"
if { [info exists ::env(SRAM_CLOCK_TRIM_CELLS)] } {
  puts $report "Trim buffers ahead of single macros (from $::env(SRAM_CLOCK_TRIM_CELLS), reserve $::env(SRAM_CLOCK_TRIM_RESERVE) ps): [llength $trims]"
  foreach trim $trims { puts $report "  $trim [[[$block findInst $trim] getMaster] getName]" }
} else {
  puts $report "Trim buffers ahead of single macros ($::env(SRAM_CLOCK_TRIM_CELL)): [llength $trims]"
}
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
