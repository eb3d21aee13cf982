# ==============================================================================
# shift.sdc : clock and scan enable of the short hit path, scan shift mode
# ==============================================================================

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# Scan enable budget from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 [get_ports scan_en]
set_input_delay {*}$outside -min 0    [get_ports scan_en]
