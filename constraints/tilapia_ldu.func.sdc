# ==============================================================================
# tilapia_ldu.func.sdc : top level, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 1066.67 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The layout flow sets scan_enable_free, so that scan_en is buffered, the
# shift paths are repaired with the rest, and scan_en's own paths are repaired
# too (its budgets below).
if {![info exists scan_enable_free]} {
    # Scan enable low: flip-flops load functional data, clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Fill macros have a typical view only, so they get twice the derate
set sram_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
# Scan ports carry no functional value while scan_en is low, so in func they
# take the west budget. The shift mode gives them their real budget.
set east_inputs   [get_ports -filter "direction == input"  l2_*]
set east_outputs  [get_ports -filter "direction == output" l2_*]
set south_inputs  [get_ports -filter "direction == input"  reg_*]
set south_outputs [get_ports -filter "direction == output" reg_*]
set west_inputs   [delete_from_list [all_inputs -no_clocks] [concat $east_inputs $south_inputs]]
set west_outputs  [delete_from_list [all_outputs] [concat $east_outputs $south_outputs]]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# West: issue, store, scoreboard and reset in, register-file writes out, and scan
set_input_delay  {*}$outside -max 430 $west_inputs
set_input_delay  {*}$outside -min 0   $west_inputs
set_output_delay {*}$outside -max 480 $west_outputs
set_output_delay {*}$outside -min 0   $west_outputs

# East: L2 credit link
set_input_delay  {*}$outside -max 580 $east_inputs
set_input_delay  {*}$outside -min 0   $east_inputs
set_output_delay {*}$outside -max 580 $east_outputs
set_output_delay {*}$outside -min 0   $east_outputs

# South: register port
set_input_delay  {*}$outside -max 530 $south_inputs
set_input_delay  {*}$outside -min 0   $south_inputs
set_output_delay {*}$outside -max 530 $south_outputs
set_output_delay {*}$outside -min 0   $south_outputs

# Layout target only: in the layout flow scan_en changes right at the mean
# arrival, its hold is repaired at the same edge, and its setup gets two core
# clocks. Within one core clock the banks' clock gates, whose test enables the
# bank's timing view asks 390 ps ahead of its clock at SS, left 144 ps that no
# repair could mend. Sign-off never reads this branch: func holds scan_en at 0,
# and the shift mode times scan_en to every scan flip-flop and test enable at
# the scan clock.
if {[info exists scan_enable_free]} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
    set_multicycle_path -setup 2 -from [get_ports scan_en]
    set_multicycle_path -hold 1 -from [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Design-rule limits
# ------------------------------------------------------------------------------
# Tilapia-LDU Specification, section 11.6. Data transitions stay below the
# delay tables' widest step (160 to 320 ps); clock transitions hold the 60 ps
# at TT that sign-off holds at the clock pins, carried to SS and FF as far as
# a net within it at TT can reach there; a net drives at most the sinks that
# the port driver takes to the data limit at SS. Each sign-off session names its
# corner; the layout flow, which loads SS and FF together, holds SS's values.
set drc_corner [expr { [info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "SS" }]
set clock_transition [dict get {SS 88 TT 60 FF 60} $drc_corner]
set_max_transition 160 [current_design]
set_max_transition -data_path 160 [all_clocks]
set_max_transition -clock_path $clock_transition [all_clocks]
set_max_fanout 49 [current_design]
