# =============================================================================
# net_repair_round.tcl : one round of the routed repair of nets over their
#                        transition limit, kept only if it leaves the layout
#                        no worse
# =============================================================================

# A net between a way channel and the middle of the bank crosses a check-bit
# macro, and the router can lead it round the macro at several times its
# length. Its far loads then come out over the constraints' transition limit
# (section 11.6 of the specification). Each net with a load over the limit of
# a corner, less CLOCK_NET_MARGIN percent, is driven again (clock nets at each
# corner that the session loads, TT too where it is loaded; data nets at SS and
# FF):
#   - a buffer that is not held and is weaker than the kind's buffer
#     (CLOCK_NET_BUFFER for clock nets, DATA_NET_BUFFER for others) becomes
#     that buffer;
#   - else, with a buffer as its driver on a clock net of two loads or more,
#     and another buffer ahead of it, a copy of the driver on the same input
#     takes the farther half of the loads, halfway from the driver to them;
#   - else, for an SRAM clock trim that is the BUFx12f of its Vt already,
#     the trim moves halfway to its macro's clock pin;
#   - else, below a clock gate and over the limit itself, the driver moves
#     halfway to the centre of its loads;
#   - else, on a data net, a new DATA_NET_BUFFER takes the farther half of the
#     loads (a net of one load: that load), halfway from the driver to them,
#     or, where the wire goes far round, at the far side of its detour;
#   - else the net is reported and left.
# Only the changed nets are routed again, and an edit whose cell the legalizer
# carries more than NET_REPAIR_REACH um (10) is taken back first, except a
# clock net's copy of its driver.
#
# Each round runs in a session of its own, on the database that the last kept
# round wrote (NET_REPAIR_IN), and writes NET_REPAIR_OUT only if the round is
# kept: the router leaves no violation (it gets two more tries), no net is
# over its limit that was not before, fewer nets are over their aims or over
# their limits, and, on data nets, setup and hold slack stay at or above the
# lower of zero and their value before the round. A round that is not kept
# leaves the database as it was; its nets are written to the skip list
# (NET_REPAIR_SKIP) and are not tried again. The round's verdict goes to
# NET_REPAIR_OUT.status: kept, undone, or done (nothing left to try).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NET_REPAIR_IN).odb $::env(NET_REPAIR_IN).sdc
set_propagated_clock [all_clocks]

set kind   $::env(NET_REPAIR_KIND)
set round  $::env(NET_REPAIR_ROUND)
set status_file $::env(RESULTS_DIR)/$::env(NET_REPAIR_OUT).status
set skip_file   $::env(RESULTS_DIR)/$::env(NET_REPAIR_SKIP)
file delete -force $status_file

proc verdict { text } {
  set f [open $::status_file w]
  puts $f $text
  close $f
  puts "Net repair ($::kind), round $::round: $text"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limits [dict create]
foreach {k corner limit} [list clock slow $::env(CLOCK_NET_SLEW_SLOW) clock fast $::env(CLOCK_NET_SLEW_FAST) \
                               clock typical $::env(CLOCK_NET_SLEW_TYPICAL) \
                               data slow $::env(DATA_NET_SLEW) data fast $::env(DATA_NET_SLEW)] {
  if { $k == $kind && $corner in $::env(CORNERS) } { dict set limits $corner $limit }
}
set margin [expr { 1.0 - $::env(CLOCK_NET_MARGIN) / 100.0 }]
set buffer_name [expr { $kind == "clock" ? $::env(CLOCK_NET_BUFFER) : $::env(DATA_NET_BUFFER) }]
set stronger [[ord::get_db] findMaster $buffer_name]

# Pins of the kind over a given share of the limit, from the timer's own check
# of the limit set to that share; a dict of net name to its worst pin, with
# its slew as a share of the limit
proc nets_over { share } {
  set over [dict create]
  dict for {corner limit} $::limits {
    set aim [expr { $limit * $share }]
    if { $::kind == "clock" } {
      set_max_transition -clock_path $aim [all_clocks]
    } else {
      set_max_transition $aim [current_design]
      set_max_transition -data_path $aim [all_clocks]
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if { ![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name slew] } { continue }
      set pin [get_pins -quiet $name]
      if { $pin == "" } { continue }
      set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
      if { $net == "NULL" } { continue }
      if { ([$net getSigType] == "CLOCK") != ($::kind == "clock") } { continue }
      set ratio [expr { $slew / $limit }]
      set entry [list $ratio [format "%s %.1f ps at %s" $name $slew $corner]]
      if { ![dict exists $over [$net getName]] || [lindex [dict get $over [$net getName]] 0] < $ratio } {
        dict set over [$net getName] $entry
      }
    }
  }
  # The constraints' own limits again
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  return $over
}

proc worst_slacks {} {
  return [list [worst_slack -max] [worst_slack -min]]
}

proc measure {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set aim   [nets_over $::margin]
  set limit [nets_over 1.0]
  return [list $aim $limit [worst_slacks]]
}

proc count_drvs {} {
  if { [catch { set n [detailed_route_num_drvs] }] } { return -1 }
  return $n
}

lassign [measure] aim_before limit_before slacks_before
puts [format "Net repair (%s), round %s: before it %d nets over their aims, %d over their limits; setup %.1f, hold %.1f ps" \
        $kind $round [dict size $aim_before] [dict size $limit_before] {*}$slacks_before]

set skip {}
set single_file $skip_file.single
if { $round == 1 } { file delete -force $skip_file $single_file }
set single [file exists $single_file]
if { [file exists $skip_file] } {
  set f [open $skip_file]
  set skip [split [string trim [read $f]] "\n"]
  close $f
}

if { $round > $::env(CLOCK_NET_ROUNDS) } {
  verdict "done ($::env(CLOCK_NET_ROUNDS) rounds)"
  exit
}

# Loads of a net ranked by distance from its driver, the farther half last
proc far_loads { net driver } {
  lassign [[$driver getInst] getLocation] dx dy
  set ranked {}
  foreach iterm [$net getITerms] {
    if { $iterm == $driver } { continue }
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list [expr { abs($x - $dx) + abs($y - $dy) }] $iterm]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set far {}
  foreach entry [lrange $ranked [expr { [llength $ranked] / 2 }] end] { lappend far [lindex $entry 1] }
  return $far
}

# Where a routed net goes far round, for its repeater: the middle of the edge
# of its wire's box that lies farthest from its pins, or none where the wire is
# less than twice the pins' half perimeter
proc detour_point { net driver } {
  set wire [$net getWire]
  if { $wire == "NULL" } { return {} }
  set pins [loads_box $net ""]
  lassign $pins px0 py0 px1 py1
  if { [$wire getLength] < 2 * (($px1 - $px0) + ($py1 - $py0)) } { return {} }
  set box [$wire getBBox]
  set cx [expr { ($px0 + $px1) / 2 }]
  set cy [expr { ($py0 + $py1) / 2 }]
  set mx [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set my [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best {}
  set best_distance -1
  foreach point [list [list $mx [$box yMin]] [list $mx [$box yMax]] [list [$box xMin] $my] [list [$box xMax] $my]] {
    set distance [expr { abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) }]
    if { $distance > $best_distance } {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# The box round a net's loads
proc loads_box { net driver } {
  set box {}
  foreach iterm [$net getITerms] {
    if { $driver != "" && $iterm == $driver } { continue }
    lassign [[$iterm getInst] getLocation] x y
    if { $box == {} } {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr { min($x0, $x) }] [expr { min($y0, $y) }] [expr { max($x1, $x) }] [expr { max($y1, $y) }]]
    }
  }
  return $box
}

# A new buffer of master whose input is on input_net and which takes loads,
# halfway from the driver to them
proc buffer_loads { input_net driver loads master name { at {} } } {
  set block [ord::get_db_block]
  lassign [[$driver getInst] getLocation] dx dy
  set sx 0
  set sy 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $loads]
  set inst [odb::dbInst_create $block $master $name]
  if { $at != {} } {
    $inst setLocation {*}$at
  } else {
    $inst setLocation [expr { ($dx + $sx / $n) / 2 }] [expr { ($dy + $sy / $n) / 2 }]
  }
  $inst setPlacementStatus PLACED
  set input  ""
  set output ""
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } { continue }
    if { [$mterm getIoType] == "INPUT" } { set input [$mterm getName] } else { set output [$mterm getName] }
  }
  [$inst findITerm $input] connect $input_net
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType [$input_net getSigType]
  [$inst findITerm $output] connect $new_net
  foreach load $loads {
    $load disconnect
    $load connect $new_net
  }
  return [list $inst $new_net]
}

# The net on a buffer's input
proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } { return [$iterm getNet] }
  }
  return "NULL"
}

# The master of the cell that drives a buffer's input; a split is made only
# below another buffer, which a later round can make stronger, never below a
# clock gate
proc feed_driver { inst } {
  set feed [input_net $inst]
  if { $feed == "NULL" } { return "" }
  foreach iterm [$feed getITerms] {
    if { [$iterm isOutputSignal] } { return [[[$iterm getInst] getMaster] getName] }
  }
  return ""
}

# An SRAM clock trim is held, since its delay sets the SRAM's clock lead. Its
# last buffer can still drive the macro's clock pin over the limit, and only
# then becomes the strongest buffer of the same threshold voltage.
proc trim_master { inst } {
  if { $::kind != "clock" || ![$inst isDoNotTouch] || ![string match sram_trim* [$inst getName]] } { return "NULL" }
  if { ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] } { return "NULL" }
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
  if { $master == "NULL" || $master == [$inst getMaster] || [$master getWidth] < [[$inst getMaster] getWidth] } { return "NULL" }
  return $master
}

global_route -start_incremental
set resized {}
set added   {}
set touched {}
set tried   {}
set edits   [dict create]
set origin  [dict create]
set aim_place [dict create]
set left    {}
set serial  0
# Worst first, and the nets over their limits alone while there are any to
# try; after a round that failed for no net of its own, one net a round
set over_first 0
dict for {name entry} $limit_before {
  if { [lsearch -exact $skip $name] < 0 } { set over_first 1 }
}
set order {}
dict for {name entry} $aim_before { lappend order [list $name [lindex $entry 0]] }
foreach pair [lsort -real -decreasing -index 1 $order] {
  set name  [lindex $pair 0]
  set entry [dict get $aim_before $name]
  if { [lsearch -exact $skip $name] >= 0 } { continue }
  if { $single && $tried != {} } { break }
  if { $over_first && ![dict exists $limit_before $name] } { continue }
  set net    [$block findNet $name]
  set driver "NULL"
  foreach iterm [$net getITerms] { if { [$iterm isOutputSignal] } { set driver $iterm } }
  if { $driver == "NULL" } { lappend left $name; continue }
  set inst   [$driver getInst]
  set master [$inst getMaster]
  set sinks  [expr { [llength [$net getITerms]] - 1 }]
  set text   [lindex $entry 1]
  set trim   [trim_master $inst]
  set at     [expr { $kind == "data" ? [detour_point $net $driver] : {} }]
  if { $at == {} && ![$inst isDoNotTouch] && [regexp {^BUF} [$master getName]] && $master != $stronger
       && [$stronger getWidth] >= [$master getWidth] } {
    dict set resized $inst [list $master [$inst getLocation]]
    $inst swapMaster $stronger
    dict set edits $name [list $name [[input_net $inst] getName]]
    puts "  $kind net $name: $text; driver [$inst getName] [$master getName] -> $buffer_name"
  } elseif { $trim != "NULL" && [dict exists $limit_before $name] } {
    dict set resized $inst [list $master [$inst getLocation]]
    $inst setDoNotTouch 0
    $inst swapMaster $trim
    $inst setDoNotTouch 1
    dict set edits $name [list $name [[input_net $inst] getName]]
    puts "  $kind net $name: $text; trim [$inst getName] [$master getName] -> [$trim getName]"
  } elseif { $kind == "clock" && $sinks == 1 && [$inst isDoNotTouch] && [string match sram_trim* [$inst getName]] } {
    # A trim that is the strongest of its Vt already moves halfway to its macro
    lassign [$inst getLocation] x y
    set box [loads_box $net $driver]
    dict set resized $inst [list $master [$inst getLocation]]
    $inst setDoNotTouch 0
    $inst setLocation [expr { ($x + [lindex $box 0]) / 2 }] [expr { ($y + [lindex $box 1]) / 2 }]
    $inst setDoNotTouch 1
    dict set aim_place $inst [$inst getLocation]
    dict set edits $name [list $name [[input_net $inst] getName]]
    puts "  $kind net $name: $text; trim [$inst getName] moved halfway to its macro"
  } elseif { $kind == "clock" && $sinks >= 2 && ![$inst isDoNotTouch] && [regexp {^BUF} [$master getName]]
             && [regexp {^BUF} [feed_driver $inst]] } {
    set far  [far_loads $net $driver]
    set feed [input_net $inst]
    lassign [buffer_loads $feed $driver $far $master "[$inst getName]_split"] copy copy_net
    dict set origin $copy [list $name $net [$copy getLocation]]
    lappend added $copy
    lappend touched $feed $copy_net
    dict set edits $name [list $name [$feed getName] [$copy_net getName]]
    puts "  $kind net $name: $text; [llength $far] of $sinks loads to a copy of [$inst getName]"
  } elseif { $kind == "clock" && $sinks >= 2 && ![$inst isDoNotTouch] && [regexp {^BUF} [$master getName]]
             && [dict exists $limit_before $name] } {
    # Below a clock gate: the driver moves halfway to the centre of its loads
    lassign [$inst getLocation] x y
    set box [loads_box $net $driver]
    set cx [expr { ([lindex $box 0] + [lindex $box 2]) / 2 }]
    set cy [expr { ([lindex $box 1] + [lindex $box 3]) / 2 }]
    dict set resized $inst [list $master [$inst getLocation]]
    $inst setLocation [expr { ($x + $cx) / 2 }] [expr { ($y + $cy) / 2 }]
    dict set aim_place $inst [$inst getLocation]
    lappend touched [input_net $inst]
    dict set edits $name [list $name [[input_net $inst] getName]]
    puts "  $kind net $name: $text; driver [$inst getName] moved halfway to the centre of its loads"
  } elseif { $kind == "data" } {
    set far [far_loads $net $driver]
    lassign [buffer_loads $net $driver $far $stronger "net_repeater_${round}_[incr serial]" $at] repeater new_net
    dict set origin $repeater [list $name $net [$repeater getLocation]]
    lappend added $repeater
    lappend touched $new_net
    dict set edits $name [list $name [$new_net getName]]
    puts "  $kind net $name: $text; [llength $far] of $sinks loads to a repeater"
  } else {
    lappend left $name
    puts "  $kind net $name: $text; left (no repair of this kind)"
    continue
  }
  lappend touched $net
  lappend tried $name
}

if { $tried == {} } {
  global_route -end_incremental
  verdict "done (nothing left to try; [llength $left] left)"
  exit
}

# Only the new and resized cells move while they are legalized
proc legalize_movers { movers } {
  set block  [ord::get_db_block]
  set status [dict create]
  foreach inst [$block getInsts] {
    if { [lsearch -exact $movers $inst] >= 0 } { continue }
    dict set status [$inst getName] [$inst getPlacementStatus]
    if { [$inst getPlacementStatus] == "PLACED" } { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {inst_name placement} $status {
    [$block findInst $inst_name] setPlacementStatus $placement
  }
}

proc distance { a b } {
  return [expr { (abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu) }]
}

# An edit whose cell the legalizer carried more than NET_REPAIR_REACH um from
# where it was meant to stand, in a crowded band, is taken back: its wires would
# be longer than those it was to shorten. A clock net's copy of its driver is
# judged by the round's own checks instead, since a copy carried 19 um took
# its branch under the limit on the scratch layout c23.
proc take_back { name } {
  set ::tried [lsearch -all -inline -not -exact $::tried $name]
  dict unset ::edits $name
  lappend ::far_off $name
}

set reach [expr { [info exists ::env(NET_REPAIR_REACH)] ? $::env(NET_REPAIR_REACH) : 10 }]
set far_off {}
legalize_movers [concat $added [dict keys $resized]]
dict for {inst entry} $resized {
  lassign $entry old_master old_place
  set aim [expr { [dict exists $aim_place $inst] ? [dict get $aim_place $inst] : $old_place }]
  set moved [distance [$inst getLocation] $aim]
  if { $moved <= $reach } { continue }
  set name ""
  foreach iterm [$inst getITerms] { if { [$iterm isOutputSignal] } { set name [[$iterm getNet] getName] } }
  puts [format "  %s net %s: driver %s carried %.1f um away; taken back" $kind $name [$inst getName] $moved]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if { [$inst getMaster] != $old_master } { $inst swapMaster $old_master }
  $inst setLocation {*}$old_place
  $inst setDoNotTouch $held
  take_back $name
}
foreach inst $added {
  lassign [dict get $origin $inst] name net aim
  set moved [distance [$inst getLocation] $aim]
  if { $moved <= $reach || $kind == "clock" } { continue }
  puts [format "  %s net %s: new buffer %s carried %.1f um away; taken back" $kind $name [$inst getName] $moved]
  set out_net "NULL"
  foreach iterm [$inst getITerms] { if { [$iterm isOutputSignal] } { set out_net [$iterm getNet] } }
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] == $inst } { continue }
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  set added [lsearch -all -inline -not -exact $added $inst]
  take_back $name
}
if { $far_off != {} } {
  set f [open $skip_file a]
  foreach name $far_off { puts $f $name }
  close $f
  legalize_movers [concat $added [dict keys $resized]]
}
global_connect

# The nets of the edits that stand are routed again
set touched {}
dict for {name nets} $edits {
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if { $net != "NULL" } { lappend touched $net }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if { [$net getWire] != "NULL" } { odb::dbWire_destroy [$net getWire] }
}
if { $tried == {} } {
  global_route -end_incremental
  verdict "undone: every edit was carried over $reach um by the legalizer; [llength $far_off] nets not tried again"
  exit
}
global_route -end_incremental

set drvs -1
for { set try 1 } { $try <= 3 } { incr try } {
  detailed_route
  set drvs [count_drvs]
  puts "Net repair ($kind), round $round: route $try of the round's [llength $touched] nets left $drvs violations"
  if { $drvs == 0 } { break }
}

# A round that is not kept: the nets whose edits touched a net that came
# over its limit are not tried again, or, without such a net, all of the
# round's nets
proc undo { why { culprits {} } } {
  set names {}
  dict for {name nets} $::edits {
    foreach culprit $culprits {
      if { [lsearch -exact $nets $culprit] >= 0 } { lappend names $name }
    }
  }
  if { $names == {} && !$::single && [llength $::tried] > 1 } {
    set f [open $::single_file w]
    close $f
    verdict "undone: $why; its [llength $::tried] nets are tried one at a time"
    exit
  }
  if { $names == {} } { set names $::tried }
  set names [lsort -unique $names]
  set f [open $::skip_file a]
  foreach name $names { puts $f $name }
  close $f
  verdict "undone: $why; [llength $names] of its [llength $::tried] nets not tried again"
  exit
}

if { $drvs != 0 } { undo "the route left $drvs violations" }

lassign [measure] aim_after limit_after slacks_after
puts [format "Net repair (%s), round %s: after it %d nets over their aims, %d over their limits; setup %.1f, hold %.1f ps" \
        $kind $round [dict size $aim_after] [dict size $limit_after] {*}$slacks_after]
set new_over {}
set culprits {}
dict for {name entry} $limit_after {
  if { ![dict exists $limit_before $name] } {
    lappend new_over "$name ([lindex $entry 1])"
    lappend culprits $name
  }
}
if { $new_over != {} } {
  undo "[llength $new_over] nets newly over their limits: [join [lrange $new_over 0 4] {, }]" $culprits
}
if { [dict size $limit_after] >= [dict size $limit_before] && [dict size $aim_after] >= [dict size $aim_before] } {
  undo "no fewer nets over their aims or limits"
}
if { $kind == "data" } {
  lassign $slacks_before setup_before hold_before
  lassign $slacks_after  setup_after  hold_after
  if { $setup_after < min(0.0, $setup_before) || $hold_after < min(0.0, $hold_before) } {
    undo [format "slack fell to setup %.1f, hold %.1f ps" $setup_after $hold_after]
  }
}

orfs_write_db  $::env(RESULTS_DIR)/$::env(NET_REPAIR_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(NET_REPAIR_OUT).sdc
verdict [format "kept: %d resized, %d buffers added, %d nets routed again; nets over their aims %d -> %d, over their limits %d -> %d" \
           [dict size $resized] [llength $added] [llength $touched] [dict size $aim_before] [dict size $aim_after] \
           [dict size $limit_before] [dict size $limit_after]]
