# =============================================================================
# top_views.tcl : top abstract and one corner's corrected timing view
# =============================================================================

# Views as the bank's script writes them
# They go to a staging folder first and are moved out only once the Liberty
# is corrected, so that a failed session leaves no stale view behind.
set handoff [file normalize $::env(VIEWS_DIR)]
set staging $::env(OBJECTS_DIR)/staging_[lindex $::env(CORNERS) 0]
file delete -force $staging
file mkdir $staging $handoff
set ::env(VIEWS_DIR) $staging
source $::env(FLOW_SCRIPTS)/bank_views.tcl
set ::env(VIEWS_DIR) $handoff

# Arcs from output pins
# The model writer carries no arrival across an arc that starts at an output
# pin, such as FAx1's CON to SN (an adder's carry into its own sum), while the
# timer takes them. Each port is timed with and without the paths through
# such arcs, under the constraints the model was written from, and the
# difference is added to its tables. The paths are cut by false paths, since
# set_disable_timing would also drop the arcs' slews and move other paths.
set arcs_of [dict create]
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if { [dict exists $arcs_of $master] } { continue }
  dict set arcs_of $master {}
  foreach edge [get_timing_edges -of_objects $instance] {
    set from [get_property $edge from_pin]
    if { [get_property $from direction] == "output" } {
      dict lappend arcs_of $master [list [get_property $from lib_pin_name] \
        [get_property [get_property $edge to_pin] lib_pin_name]]
    }
  }
}
set detours {}
foreach instance [get_cells *] {
  set arcs [lsort -unique [dict get $arcs_of [get_property $instance ref_name]]]
  if { [llength $arcs] == 0 } { continue }
  set pins [dict create]
  foreach pin [get_pins -of_objects $instance] { dict set pins [get_property $pin lib_pin_name] $pin }
  foreach arc $arcs {
    lassign $arc from to
    lappend detours [list [dict get $pins $from] [dict get $pins $to]]
  }
}
set masters [lsort [dict keys [dict filter $arcs_of value ?*]]]

proc input_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      foreach {check bound} {setup max hold min} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $bound -group_path_count 1]
        if { [llength $ends] > 0 } {
          dict set slacks [list $check [get_full_name $port] $edge] [sta::time_sta_ui [[lindex $ends 0] slack]]
        }
      }
    }
  }
  return $slacks
}

proc output_arrivals {} {
  set arrivals [dict create]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      foreach {bound delay} {late max early min} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1]
        if { [llength $ends] > 0 } {
          dict set arrivals [list output_$bound [get_full_name $port] $edge] \
            [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
        }
      }
    }
  }
  return $arrivals
}

proc cut_detours { detours cut } {
  foreach detour $detours {
    lassign $detour from to
    if { $cut } {
      set_false_path -through $from -through $to
    } else {
      unset_path_exceptions -through $from -through $to
    }
  }
}

# Setup and hold keep the level's derates and the clock-to-output delays
# carry none, as the model writer has them.
set corrections [dict create]
if { [llength $detours] > 0 } {
  set with_detours [input_slacks]
  cut_detours $detours 1
  set without_detours [input_slacks]
  dict for {key slack} $with_detours {
    if { [dict exists $without_detours $key] } {
      set shift [expr { [dict get $without_detours $key] - $slack }]
      if { $shift > 0.005 } { dict set corrections $key $shift }
    }
  }

  unset_timing_derate
  set without_detours [output_arrivals]
  cut_detours $detours 0
  set with_detours [output_arrivals]
  dict for {key arrival} $with_detours {
    if { [dict exists $without_detours $key] } {
      set shift [expr { $arrival - [dict get $without_detours $key] }]
      if { ([lindex $key 0] == "output_late" && $shift > 0.005)
           || ([lindex $key 0] == "output_early" && $shift < -0.005) } {
        dict set corrections $key $shift
      }
    }
  }
}

# Corrected timing view
# Each setup, hold and clock-to-output table of a port moves by its shift at
# every index. The model writer puts the early delays in the groups with an
# sdf_cond.
set name   $::env(DESIGN_NAME)_$corner.lib
set source [open $staging/$name]
set text   [split [read -nonewline $source] "\n"]
close $source
set lib     [open $handoff/$name.part w]
set applied [dict create]
set pin     ""
set type    ""
set early   0
set shift   0
foreach line $text {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } { set shift 0 }
  if { [regexp {^\s*timing\(\)} $line] } { set type ""; set early 0; set shift 0 }
  regexp {^\s*timing_type : (\w+)} $line -> type
  if { [regexp {^\s*sdf_cond\s*:} $line] } { set early 1 }
  if { [regexp {^\s*(?:(rise|fall)_constraint|cell_(rise|fall))\(} $line -> check_edge delay_edge] } {
    switch $type {
      setup_rising { set key [list setup $pin $check_edge] }
      hold_rising  { set key [list hold $pin $check_edge] }
      rising_edge  { set key [list [expr { $early ? "output_early" : "output_late" }] $pin $delay_edge] }
      default      { set key {} }
    }
    set shift [expr { [dict exists $corrections $key] ? [dict get $corrections $key] : 0 }]
    if { $shift != 0 } { dict incr applied $key }
  } elseif { [regexp {^\s*\w+\(\w*\)\s*\{} $line] } {
    set shift 0
  }
  if { $shift != 0 && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head values tail] } {
    set values [lmap value [split $values ","] { format %.3f [expr { $value + $shift }] }]
    set line $head[join $values ","]$tail
  }
  puts $lib $line
}
close $lib

# Every shift must have found its table, or the view stays optimistic there.
dict for {key shift} $corrections {
  set tables [expr { [dict exists $applied $key] ? [dict get $applied $key] : 0 }]
  if { $tables != 1 } { error "timing view $name: the shift of [join $key] went into $tables tables" }
}
set largest 0.0
dict for {key shift} $corrections { set largest [expr { max($largest, abs($shift)) }] }
puts [format "Timing view %s: %d arcs moved by up to %.2f ps, for arcs from output pins on %d cells (%s)" $name \
  [dict size $corrections] $largest [llength $detours] [join $masters ", "]]

# Views out of staging
# The abstract goes last, since make takes it as the mark of a whole set.
file rename -force $handoff/$name.part $handoff/$name
foreach file [glob -nocomplain -directory $staging *] {
  if { [file extension $file] ni {.lef .lib} } { file rename -force $file $handoff }
}
foreach file [list $::env(DESIGN_NAME)_closed.lef $::env(DESIGN_NAME).lef] {
  if { [file exists $staging/$file] } { file rename -force $staging/$file $handoff/$file }
}
