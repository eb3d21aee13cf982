# ==============================================================================
# func_tight.sdc : functional clock that the short hit path misses
# ==============================================================================

create_clock -name core_clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Scan enable low
set_case_analysis 0 [get_ports scan_en]
