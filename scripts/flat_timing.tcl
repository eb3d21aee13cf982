# =============================================================================
# flat_timing.tcl : top and four banks timed flat, one mode and corner
# =============================================================================

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set out      $::env(FLAT_OUT)
set banks    {u_bank0 u_bank1 u_bank2 u_bank3}
set period   [expr { $mode eq "func" ? 1066.67 : 10000.0 }]
set summary  [open $out.summary w]

proc figure { name value } {
  puts $::summary [format "%-34s %s" $name $value]
  flush $::summary
}

figure mode   $mode
figure corner $corner

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tilapia_ldu

# Parasitics
# Each bank instance takes the bank's own extraction under its path. The
# placed stage has none, so its wires count as zero and its clocks as ideal.
set extracted [expr { $::env(FLAT_TOP_SPEF) ne "" }]
if { $extracted } {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
  }
}
figure parasitics [expr { $extracted ? "extracted" : "none" }]

# Drivers without parasitics count only where their net has a load, since
# unused adder outputs, tie cells and unread input ports carry no wire in
# the extraction.
if { $extracted } {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set bare 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string match "Found *" $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin ne "" } {
      set net [get_nets -quiet -of_objects $pin]
    } elseif { [get_ports -quiet $name] ne "" } {
      set net [get_nets -quiet $name]
    } else {
      incr bare
      continue
    }
    if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
      incr bare
    }
  }
  figure unannotated_loaded_drivers $bare
}

# Constraints
# The port budgets count from the mean arrival of the tree that the SPEF
# describes, so the constraints are read after the parasitics.
set clock_tree_built $extracted
read_sdc $::env(FLAT_SDC)
if { $extracted } {
  set_propagated_clock [all_clocks]
}
figure clocks [expr { $extracted ? "propagated" : "ideal" }]

# The top's constraints derate only its fill macros. The bank's SRAMs have a
# typical view alone too, so they get the same 10%.
set bank_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $bank_srams
set_timing_derate -late  1.10 -cell_delay $bank_srams

# -----------------------------------------------------------------------------
# Whole design
# -----------------------------------------------------------------------------
proc worst { kind args } {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    return ""
  }
  set slack [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set slack [expr { min($slack, [get_property $path slack]) }]
  }
  return $slack
}

proc negative { kind } {
  set paths [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr { $total + [get_property $path slack] }]
  }
  return [list [llength $paths] $total]
}

foreach {kind check} {max setup min hold} {
  set slack [worst $kind]
  lassign [negative $kind] count total
  figure ${check}_wns_ps    [format "%.1f" $slack]
  figure ${check}_tns_ps    [format "%.1f" $total]
  figure ${check}_violators $count
}

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end > $out.paths
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end >> $out.paths
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $out.paths
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $out.paths

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
# Every scan flip-flop's SE pin and every clock gate's test enable, which is
# also named SE, must be reached from scan_en for setup and hold. A pin that a
# constant holds or that no path reaches counts as untimed.
if { $mode eq "shift" } {
  set scan_flops  [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
  set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  set enables     [get_pins -quiet -of_objects [concat $scan_flops $clock_gates] -filter "lib_pin_name == SE"]
  if { [llength $scan_flops] == 0 } {
    error "no scan flip-flops in the design"
  }
  if { [llength $enables] != [llength $scan_flops] + [llength $clock_gates] } {
    error "[llength $enables] SE pins on [llength $scan_flops] scan flip-flops and [llength $clock_gates] clock gates"
  }
  figure scan_en_scan_flops  [llength $scan_flops]
  figure scan_en_clock_gates [llength $clock_gates]

  set reached {}
  foreach {kind check} {max setup min hold} {
    set paths [find_timing_paths -from [get_ports scan_en] -to $enables -path_delay $kind \
                 -group_path_count [expr { [llength $enables] + 1 }] -endpoint_path_count 1]
    set least($check) ""
    foreach path $paths {
      dict lappend reached [get_full_name [get_property $path endpoint]] $check
      set slack [get_property $path slack]
      if { $least($check) eq "" || $slack < $least($check) } {
        set least($check) $slack
      }
    }
  }
  set timed [dict size [dict filter $reached script {pin checks} { expr { [llength [lsort -unique $checks]] == 2 } }]]
  figure scan_en_endpoints_timed $timed
  foreach check {setup hold} {
    figure scan_en_${check}_wns_ps [expr { $least($check) eq "" ? "none" : [format "%.1f" $least($check)] }]
  }

  report_checks -from [get_ports scan_en] -to $enables -path_delay max -fields {fanout cap slew} -digits 1 >> $out.paths
  report_checks -from [get_ports scan_en] -to $enables -path_delay min -fields {fanout cap slew} -digits 1 >> $out.paths
}

if { $mode ne "func" } {
  close $summary
  exit 0
}

# -----------------------------------------------------------------------------
# Hit path
# -----------------------------------------------------------------------------
# Register stages of a load hit, named by their registers. Each stage must
# reach the next through logic alone, and scan inputs do not count, so an
# added or missing register on the way breaks the chain of stages.
proc stage_cells { bank stage } {
  switch $stage {
    I0 { return [get_cells -quiet {u_issue.i0_ld_*}] }
    A1 { return [get_cells -quiet {u_arbiter.req_*}] }
    B2 { return [get_cells -quiet "$bank/u_input.*"] }
    M3 { return [get_cells -quiet "$bank/u_data_w*.u_macro"] }
    B4 { return [get_cells -quiet "$bank/u_ways.*"] }
    B5 { return [get_cells -quiet "$bank/u_syndrome.*"] }
    B6 { return [get_cells -quiet "$bank/u_output.*"] }
    R7 { return [get_cells -quiet {u_return_xbar.g_lane*.r7_*}] }
    R8 { return [get_cells -quiet {u_return_xbar.g_lane*.r8_*}] }
  }
}

proc data_pins { cells } {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if { $name ni {CLK clk SI SE} } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set stages {I0 A1 B2 M3 B4 B5 B6 R7 R8}
close [open $out.hit w]
foreach bank $banks {
  set counted 0
  set broken {}
  for {set k 0} {$k < [llength $stages] - 1} {incr k} {
    set from [lindex $stages $k]
    set to   [lindex $stages [expr { $k + 1 }]]
    set from_cells [stage_cells $bank $from]
    set to_pins    [data_pins [stage_cells $bank $to]]
    if { [llength $from_cells] == 0 || [llength $to_pins] == 0 } {
      lappend broken "$from-$to (no registers)"
      continue
    }
    set setup [worst max -from $from_cells -to $to_pins]
    set hold  [worst min -from $from_cells -to $to_pins]
    if { $setup eq "" } {
      lappend broken "$from-$to"
      figure hit_${bank}_cycle[expr { $k + 1 }] "none"
      continue
    }
    incr counted
    figure hit_${bank}_cycle[expr { $k + 1 }] [format "%s-%s setup %.1f hold %.1f" $from $to $setup $hold]
    set hit_report [open $out.hit a]
    puts $hit_report "\n$bank cycle [expr { $k + 1 }]: $from to $to"
    close $hit_report
    report_checks -path_delay max -from $from_cells -to $to_pins -fields {fanout} -digits 1 >> $out.hit
  }
  figure hit_${bank}_cycles $counted
  figure hit_${bank}_broken [expr { [llength $broken] ? [join $broken ,] : "none" }]
}

# -----------------------------------------------------------------------------
# Port registers across the hierarchy
# -----------------------------------------------------------------------------
# The top's registers at each bank's ports against the bank's own port
# registers. Clock, reset and scan pins are left out, since the reset is the
# top's register output and reaches every bank register. Clock gates are
# roots of their branches, not sinks of the tree, so only flip-flops count.
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set ::flop_clocks [get_full_name $pin] $pin
}

proc clock_pins { pins } {
  set found {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell eq "" } {
      continue
    }
    foreach clock [get_pins -of_objects $cell -filter "direction == input"] {
      set name [get_full_name $clock]
      if { [dict exists $::flop_clocks $name] } {
        dict set found $name $clock
      }
    }
  }
  return [dict values $found]
}

# Mean of the early and late rising arrival, as report_arrival prints it
proc rise_arrival { pin } {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if { ![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Every one of them must lie within 5% of the period of the mean of both
# sides, the bar that sign-off holds a level's own port registers to on
# this kit.
set skew_limit [expr { 0.05 * $period }]
figure port_skew_limit_ps [format "%.1f" $skew_limit]
foreach bank $banks {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $bank/*] {
    set port [string range [get_full_name $pin] [string length $bank/] end]
    if { [regexp {^(clk|rst_n|scan_)} $port] } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set top_side  [concat [clock_pins [get_fanin -to $inputs -flat -startpoints_only]] \
                        [clock_pins [get_fanout -from $outputs -flat -endpoints_only]]]
  set bank_side [concat [clock_pins [get_fanout -from $inputs -flat -endpoints_only]] \
                        [clock_pins [get_fanin -to $outputs -flat -startpoints_only]]]
  figure port_registers_${bank} "top [llength $top_side] bank [llength $bank_side]"
  if { [llength $top_side] == 0 || [llength $bank_side] == 0 } {
    figure port_skew_${bank} "not measured, no port registers on one side"
    continue
  }
  if { !$extracted } {
    figure port_skew_${bank} "not measured, ideal clocks"
    continue
  }

  # Offsets from the mean of both sides
  set arrivals {}
  foreach pin [concat $top_side $bank_side] {
    dict set arrivals [get_full_name $pin] [rise_arrival $pin]
  }
  set mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]
  set top_mean  [expr { [tcl::mathop::+ {*}[lmap pin $top_side { dict get $arrivals [get_full_name $pin] }]] \
                        / max(1, [llength $top_side]) }]
  set bank_mean [expr { [tcl::mathop::+ {*}[lmap pin $bank_side { dict get $arrivals [get_full_name $pin] }]] \
                        / max(1, [llength $bank_side]) }]
  set worst_pin ""
  set worst_off 0.0
  dict for {name time} $arrivals {
    if { abs($time - $mean) >= $worst_off } {
      set worst_off [expr { abs($time - $mean) }]
      set worst_pin $name
    }
  }
  figure port_skew_${bank} [format "top %.1f bank %.1f worst %.1f %s" $top_mean $bank_mean $worst_off $worst_pin]
}

close $summary
