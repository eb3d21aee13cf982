# ==============================================================================
# ldu_bank.shift.sdc : cache bank partition, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# scan_en is a timed input, not a constant: the tester changes it between 0
# and 3 ns after a scan clock edge (the port budgets below), so shift paths
# (scan_en high), capture paths at the scan clock (scan_en low) and scan_en's
# own paths to every scan flip-flop's SE pin and every clock gate's test
# enable are all timed, setup and hold (Tilapia-LDU Specification, 8.1).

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

# SRAM macros have a typical view only, so they get twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every port has 3.0 ns outside the partition, as at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# The hold budget of the functional inputs holds in shift too; the scan
# inputs and the scan enable, which come from the tester through the top's
# scan ports, keep none.
set_input_delay  {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 25   [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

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
