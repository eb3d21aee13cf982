# ==============================================================================
# limited.sdc : functional clock with a limit on clock-path slew
# ==============================================================================

create_clock -name core_clk -period 1066.67 [get_ports clk]
set_max_transition 60 \
    -clock_path [get_clocks core_clk]
