# ==============================================================================
# case.sdc : clock and design-rule limits of the clock-slew cases
# ==============================================================================

create_clock -name core_clk -period 1066.67 [get_ports clk]
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]

# Limits as the design's constraints set them
set drc_corner [expr { [info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "SS" }]
set clock_transition [dict get {SS 88 TT 60 FF 60} $drc_corner]
set_max_transition 160 [current_design]
set_max_transition -data_path 160 [all_clocks]
set_max_transition -clock_path $clock_transition [all_clocks]
set_max_fanout 49 [current_design]
