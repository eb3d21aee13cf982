# =============================================================================
# clock_slew.tcl : clock-network slew against the clock-path limit
# =============================================================================

set level  $::env(SLEW_LEVEL)
set corner $::env(SLEW_CORNER)
set out    [open $::env(SLEW_OUT).part w]

proc figure { name value } {
  puts $::out [format "%-22s %s" $name $value]
  flush $::out
}

figure level  $level
figure corner $corner

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SLEW_NETLISTS) {
  read_verilog $netlist
}
link_design $level

if { $::env(SLEW_SPEF) ne "" } {
  read_spef $::env(SLEW_SPEF)
  figure parasitics extracted
} else {
  figure parasitics none
}

# The constraints pick their limits by the corner that sign-off names.
set ::env(SIGNOFF_CORNER) $corner
set clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Clock-path limit as the timer holds it
# -----------------------------------------------------------------------------
set written $::env(SLEW_OUT).sdc
write_sdc -no_timestamp $written
set limits {}
set handle [open $written]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^set_max_transition\s+-clock_path\s+([0-9.]+)\s} $line -> value] } {
    lappend limits $value
  }
}
close $handle
if { [llength $limits] == 0 } {
  error "the constraints set no clock-path transition limit"
}
set limit [tcl::mathfunc::min {*}$limits]
figure limit_ps [format "%.1f" $limit]

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------
# Every pin from the clock ports down to the sinks: through buffers,
# inverters and clock gates, ending at the clock pins of registers, gates'
# own clock inputs, macros and partitions.
proc passes_clock { cell } {
  set name [get_property [get_lib_cells -of_objects $cell] name]
  return [regexp {^(BUF|HB|INV|CKINV|ICG)} $name]
}

set network [dict create]
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend front $source
  }
}
while { [llength $front] > 0 } {
  set next {}
  foreach pin $front {
    set name [get_full_name $pin]
    if { [get_ports -quiet $name] ne "" } {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if { $net eq "" } {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if { [dict exists $network $name] } {
        continue
      }
      dict set network $name $load
      set cell [get_cells -of_objects $load]
      if { [get_property $load is_clock] && ![regexp {^ICG} [get_property [get_lib_cells -of_objects $cell] name]] } {
        continue
      }
      if { [passes_clock $cell] } {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          dict set network [get_full_name $output] $output
          lappend next $output
        }
      }
    }
  }
  set front $next
}

# -----------------------------------------------------------------------------
# Slew at every pin of it
# -----------------------------------------------------------------------------
set sinks 0
set over {}
set worst 0.0
set worst_pin "none"
dict for {name pin} $network {
  if { [get_property $pin is_clock] } {
    incr sinks
  }
  set slew [get_property $pin slew_max]
  if { $slew eq "" } {
    error "no slew at $name"
  }
  if { $slew > $worst } {
    set worst $slew
    set worst_pin $name
  }
  if { $slew > $limit } {
    lappend over [list $name $slew]
  }
}
if { $sinks == 0 } {
  error "no clock pin reached from the clock sources"
}
figure network_pins [dict size $network]
figure clock_pins   $sinks
figure worst_ps     [format "%.1f %s" $worst $worst_pin]
figure over_limit   [llength $over]
set listed 0
foreach entry [lsort -real -decreasing -index 1 $over] {
  if { [incr listed] > 10 } {
    break
  }
  figure over [format "%.1f %s" [lindex $entry 1] [lindex $entry 0]]
}

close $out
file rename -force $::env(SLEW_OUT).part $::env(SLEW_OUT)
