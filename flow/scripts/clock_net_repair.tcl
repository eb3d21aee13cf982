# =============================================================================
# clock_net_repair.tcl : nets left over their transition limit, driven again
# =============================================================================

# A net between a way channel and the middle of the bank crosses a check-bit
# macro, and the router can lead it round the macro at several times its
# length. Its far loads then come out over the constraints' transition limit
# (section 11.6 of the specification), a clock net's mostly at FF and TT, since
# such a wire's transition is nearly the same at every corner. Each net with a
# load over the limit of a corner, less CLOCK_NET_MARGIN percent, gets a
# stronger buffer as its driver, where a buffer that is not held drives it,
# and is routed again.
# Clock nets take CLOCK_NET_BUFFER, other nets DATA_NET_BUFFER. The caller
# names the kinds in ::net_repair_kinds: clock nets ahead of the timing
# repair, which then sees their new arrivals, and other nets after it.

set block [ord::get_db_block]
set aims  [dict create]
foreach {kind corner limit} [list clock slow $::env(CLOCK_NET_SLEW_SLOW) clock fast $::env(CLOCK_NET_SLEW_FAST) \
                                  data slow $::env(DATA_NET_SLEW) data fast $::env(DATA_NET_SLEW)] {
  if { [lsearch -exact $::net_repair_kinds $kind] < 0 } { continue }
  dict set aims $kind $corner [expr { $limit * (1.0 - $::env(CLOCK_NET_MARGIN) / 100.0) }]
}
set stronger [dict create clock [[ord::get_db] findMaster $::env(CLOCK_NET_BUFFER)] \
                          data  [[ord::get_db] findMaster $::env(DATA_NET_BUFFER)]]

# Pins over an aim, from the timer's own check of the limit set to it
proc pins_over { kind corner aim } {
  if { $kind == "clock" } {
    set_max_transition -clock_path $aim [all_clocks]
  } else {
    set_max_transition $aim [current_design]
    set_max_transition -data_path $aim [all_clocks]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew] } {
      lappend pins [list $pin $slew]
    }
  }
  return $pins
}

proc nets_over { aims } {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set over [dict create]
  dict for {kind corners} $aims {
    dict for {corner aim} $corners {
      foreach entry [pins_over $kind $corner $aim] {
        lassign $entry name slew
        set pin [get_pins -quiet $name]
        if { $pin == "" } { continue }
        set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
        if { $net == "NULL" } { continue }
        set is_clock [expr { [$net getSigType] == "CLOCK" }]
        if { $is_clock != ($kind == "clock") } { continue }
        dict set over [$net getName] [list $kind [format "%s %.1f ps at %s" $name $slew $corner]]
      }
    }
  }
  # The constraints' own limits again
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  return $over
}

for { set round 1 } { $round <= $::env(CLOCK_NET_ROUNDS) } { incr round } {
  set over [nets_over $aims]
  puts "Net slew repair ($::net_repair_kinds), round $round: [dict size $over] nets over their transition limit"
  if { [dict size $over] == 0 } { break }

  global_route -start_incremental
  set resized {}
  set touched {}
  dict for {name entry} $over {
    lassign $entry kind text
    set net    [$block findNet $name]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    puts "  $kind net $name: $text"
    set master [dict get $stronger $kind]
    if { $driver != "NULL" && ![$driver isDoNotTouch] && [regexp {^BUF} [[$driver getMaster] getName]]
         && [$driver getMaster] != $master && [$master getWidth] >= [[$driver getMaster] getWidth] } {
      $driver swapMaster $master
      lappend resized $driver
    }
    lappend touched $net
  }

  # Only the resized buffers move while they are legalized
  if { $resized != {} } {
    set status [dict create]
    foreach inst [$block getInsts] {
      if { [lsearch -exact $resized $inst] >= 0 } { continue }
      dict set status [$inst getName] [$inst getPlacementStatus]
      if { [$inst getPlacementStatus] == "PLACED" } { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    dict for {inst_name placement} $status {
      [$block findInst $inst_name] setPlacementStatus $placement
    }
    global_connect
    foreach inst $resized {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
          lappend touched $net
        }
      }
    }
  }
  foreach net [lsort -unique $touched] {
    if { [$net getWire] != "NULL" } { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route
  puts "Net slew repair ($::net_repair_kinds), round $round: [llength $resized] drivers resized, [llength [lsort -unique $touched]] nets routed again"
}

set left [nets_over $aims]
dict for {name entry} $left {
  puts "Net left over its transition limit: $name: [lindex $entry 1]"
}
puts "Nets ($::net_repair_kinds) over their transition limit after the repair: [dict size $left]"
