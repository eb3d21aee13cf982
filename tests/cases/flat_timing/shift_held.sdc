# ==============================================================================
# shift_held.sdc : scan shift with scan enable held high
# ==============================================================================

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

set_case_analysis 1 [get_ports scan_en]
