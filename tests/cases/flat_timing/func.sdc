# ==============================================================================
# func.sdc : clock and scan enable of the short hit path, functional mode
# ==============================================================================

create_clock -name core_clk -period 1066.67 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Scan enable low
set_case_analysis 0 [get_ports scan_en]
