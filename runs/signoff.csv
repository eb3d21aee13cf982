name,figure,value
ldu_bank,bench_cycles,3757
ldu_bank,bench_hit_latency_cycles,8
ldu_bank,bench_hit_latency_spread_cycles,0
ldu_bank,bench_independent_stalls,0
ldu_bank,bench_loads_per_cycle,2
ldu_bank,cell_area_um2,2028.69
ldu_bank,core_area_um2,27789.5
ldu_bank,die_area_um2,27789.5
ldu_bank,excepted_endpoints,0
ldu_bank,exceptions,2
ldu_bank,hold_slack_ns,0.009058
ldu_bank,period_ns,1.06667
ldu_bank,power_mw,71.2645
ldu_bank,setup_slack_ns,0.029519
ldu_bank,synth_cells,8693
ldu_bank,timed_endpoints,14274
ldu_bank,wire_length_um,399088
tilapia_ldu,bench_cycles,3757
tilapia_ldu,bench_hit_latency_cycles,8
tilapia_ldu,bench_hit_latency_spread_cycles,0
tilapia_ldu,bench_independent_stalls,0
tilapia_ldu,bench_loads_per_cycle,2
tilapia_ldu,cell_area_um2,8122.56
tilapia_ldu,core_area_um2,148256
tilapia_ldu,die_area_um2,148256
tilapia_ldu,excepted_endpoints,0
tilapia_ldu,exceptions,2
tilapia_ldu,hold_slack_ns,0.00802
tilapia_ldu,period_ns,1.06667
tilapia_ldu,power_mw,311.352
tilapia_ldu,setup_slack_ns,0.020484
tilapia_ldu,synth_cells,35442
tilapia_ldu,timed_endpoints,45324
tilapia_ldu,wire_length_um,1.02985e+06
