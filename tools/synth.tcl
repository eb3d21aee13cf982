# ==============================================================================
# synth.tcl : gatesyn synthesis of one level
# ==============================================================================

set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Kit cells at the slow corner, first Vt first, macros last.
foreach lib $env(SYNTH_LIBERTY) {
    read_liberty $lib
}

# The platform's own bars, and the cells no register may map to. DFFHQx4 has
# no scan twin, and the rest (set and reset, falling edge, latches) are not
# wanted. Scan and clock-gate cells come only where the RTL or layout puts them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFLQ* DHL* DLL*}

# Registers map to DFFHQNx1, x2 or x3 of the first Vt alone. Each of these
# has a scan twin (SDFHx1, x2, x3) with the same CLK, D and QN pins, which the
# floorplan step swaps in.
foreach vt $env(SYNTH_OTHER_VT) {
    set_dont_use [list DFFHQN*_ASAP7_75t_$vt]
}

# Flavours that are loaded only for the port driver and the RTL's clock gate
foreach vt $env(SYNTH_BARRED_VT) {
    set_dont_use [list *_ASAP7_75t_$vt]
}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
set options [list -top $top]
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options $env(SYNTH_SOURCES)

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------
# Registers are kept by name and value, so that the register check of sign-off
# and the scan chains find every register of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Layout estimate
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, not from the
# clock port, so the estimate adds no clock tree ahead of the registers. Paths
# get 5% on top of the constraints' derate, for the scan flops and repair.
set_layout_estimate -figures {latency 0 derate 0.05}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The functional mode with scan_en left free, as the layout flow reads it
set sdc_file $env(SYNTH_SDC)
set scan_enable_free 1
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates placed in the RTL stay, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
report_results                   > $out_dir/$top.results.txt
report_cell_usage                > $out_dir/$top.cells.txt
report_checks -path_count 20     > $out_dir/$top.paths.txt
report_estimate -path_count 4    > $out_dir/$top.estimate.txt
report_check_types               > $out_dir/$top.electrical.txt

# Flow constraints: a copy of the functional mode that leaves scan_en free
set sdc_in [open $sdc_file]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_out [open $out_dir/$top.sdc w]
puts $sdc_out "# Copied from $sdc_file by synthesis, with scan_en left free for the layout flow"
puts $sdc_out "set scan_enable_free 1"
puts -nonewline $sdc_out $sdc_text
close $sdc_out

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------
proc count {cells} {
    return [llength $cells]
}
set cells     [get_cells *]
set boxes     [get_cells -filter "ref_name !~ *_ASAP7_75t_*" *]
set leaves    [delete_from_list $cells $boxes]
set flops     [get_cells -filter "ref_name =~ DFF*" *]
set gates     [get_cells -filter "ref_name =~ ICG*" *]
set buffers   [get_cells -filter "is_buffer == 1 || is_inverter == 1" *]
set ties      [get_cells -filter "ref_name =~ TIE*" *]
set slvt      [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]
set logic     [expr {[count $leaves] - [count $flops] - [count $gates] - [count $buffers] - [count $ties]}]
set leaf_area 0.0
foreach cell $leaves {
    set leaf_area [expr {$leaf_area + [get_property $cell area]}]
}
set macro_area 0.0
foreach cell $boxes {
    set area [get_property $cell area]
    if {$area ne ""} {
        set macro_area [expr {$macro_area + $area}]
    }
}
set box_names {}
foreach cell $boxes {
    lappend box_names [get_property $cell ref_name]
}

set summary [open $out_dir/$top.summary.txt w]
puts $summary [format "%-28s %s"   "level"                 $top]
puts $summary [format "%-28s %d"   "standard cells"        [count $leaves]]
puts $summary [format "%-28s %d"   "  logic"               $logic]
puts $summary [format "%-28s %d"   "  flip-flops"          [count $flops]]
puts $summary [format "%-28s %d"   "  clock gates"         [count $gates]]
puts $summary [format "%-28s %d"   "  buffers and inverters" [count $buffers]]
puts $summary [format "%-28s %d"   "  tie cells"           [count $ties]]
puts $summary [format "%-28s %d"   "SLVT cells"            [count $slvt]]
puts $summary [format "%-28s %.1f" "SLVT share (%)"        [expr {100.0 * [count $slvt] / max(1, [count $leaves])}]]
puts $summary [format "%-28s %.1f" "standard cell area (um2)" $leaf_area]
puts $summary [format "%-28s %.1f" "macro area (um2)"      $macro_area]
puts $summary [format "%-28s %d"   "macros and blocks"     [count $boxes]]
foreach name [lsort -unique $box_names] {
    puts $summary [format "  %-26s %d" $name [llength [lsearch -all $box_names $name]]]
}
puts $summary [format "%-28s %.1f" "worst setup slack (ps)" [worst_slack -max]]
close $summary
