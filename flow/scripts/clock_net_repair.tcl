# =============================================================================
# clock_net_repair.tcl : clock nets over the clock-path limit, driven again
# =============================================================================

# A clock net between a way channel and the middle of the bank crosses a
# check-bit macro, and the router can lead it round the macro at several
# times its length. Its far loads then come out over the constraints'
# clock-path limit (section 11.6 of the specification), mostly at FF and TT,
# since such a wire's transition is nearly the same at every corner. Each
# clock net with a load over the limit of a corner, less CLOCK_NET_MARGIN
# percent, gets the strongest clock buffer as its driver and is routed again.

set block  [ord::get_db_block]
set limits [dict create slow $::env(CLOCK_NET_SLEW_SLOW) fast $::env(CLOCK_NET_SLEW_FAST)]
set strong [[ord::get_db] findMaster $::env(CLOCK_NET_BUFFER)]

proc corner_slew { pin corner } {
  sta::redirect_string_begin
  report_slews -corner $corner $pin
  set text [sta::redirect_string_end]
  if { ![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall] } {
    error "no slew at [get_full_name $pin] at $corner"
  }
  return [expr { max($rise, $fall) }]
}

# Clock nets and their loads on extracted wires
proc clock_nets_over { limits } {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set over [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" } { continue }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { $pin == "" } { continue }
      dict for {corner limit} $limits {
        set aim  [expr { $limit * (1.0 - $::env(CLOCK_NET_MARGIN) / 100.0) }]
        set slew [corner_slew $pin $corner]
        if { $slew > $aim } {
          dict lappend over [$net getName] [format "%s %.1f ps at %s" [get_full_name $pin] $slew $corner]
        }
      }
    }
  }
  return $over
}

for { set round 1 } { $round <= $::env(CLOCK_NET_ROUNDS) } { incr round } {
  set over [clock_nets_over $limits]
  puts "Clock net repair, round $round: [dict size $over] nets over the clock-path limit"
  if { [dict size $over] == 0 } { break }

  global_route -start_incremental
  set resized {}
  set touched {}
  dict for {name loads} $over {
    set net    [$block findNet $name]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    puts "  $name: [lindex $loads 0]"
    if { $driver != "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]
         && [$driver getMaster] != $strong } {
      $driver swapMaster $strong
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
        if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] != "POWER"
             && [[$iterm getNet] getSigType] != "GROUND" } {
          lappend touched [$iterm getNet]
        }
      }
    }
  }
  foreach net [lsort -unique $touched] {
    if { [$net getWire] != "NULL" } { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route
  puts "Clock net repair, round $round: [llength $resized] drivers resized, [llength [lsort -unique $touched]] nets routed again"
}

set left [clock_nets_over $limits]
dict for {name loads} $left {
  puts "Clock net left over the limit: $name: [join $loads {; }]"
}
puts "Clock nets over the clock-path limit after the repair: [dict size $left]"
