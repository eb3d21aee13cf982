# ==============================================================================
# ldu_bank.func.sdc : cache bank partition, functional mode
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

# SRAM macros have a typical view only, so they get twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every bank port is registered on both sides at the top, which keeps 0.6 of
# the period for its own register and wire on each side:
#   input and output delay = 0.6 x 1066.67 ps = 640 ps
# The bank keeps 1066.67 - 640 - 32 = 394.67 ps from each port to its register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every input is launched at the top by a register whose clock-to-output is
# over 30 ps at FF (SDFHx1), so inputs hold for at least 25 ps after the
# mean arrival. Flat timing checks that across both levels.
# The scan inputs come from the top's scan ports, not from a register, and
# keep no hold budget, as in the shift mode.
set_input_delay  {*}$outside -max 640 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 25  [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 640 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]

# In the layout flow scan_en changes right at the mean arrival. Its hold is
# then repaired as the shift mode times it, and its setup within the core
# clock, far tighter than the shift mode's 7 ns but without the functional
# inputs' 640 ps, which no mode asks of it.
if {[info exists scan_enable_free]} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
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
