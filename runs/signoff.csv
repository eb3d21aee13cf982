name,figure,value
ldu_bank,bench_cycles,3727
ldu_bank,bench_hit_latency_cycles,8
ldu_bank,bench_hit_latency_spread_cycles,0
ldu_bank,bench_independent_stalls,0
ldu_bank,bench_loads_per_cycle,2
ldu_bank,cell_area_um2,2284.55
ldu_bank,core_area_um2,27789.5
ldu_bank,die_area_um2,27789.5
ldu_bank,excepted_endpoints,0
ldu_bank,exceptions,1
ldu_bank,hold_slack_ns,0.003861
ldu_bank,period_ns,1.06667
ldu_bank,power_mw,71.0429
ldu_bank,setup_slack_ns,0.029558
ldu_bank,synth_cells,8931
ldu_bank,timed_endpoints,16970
ldu_bank,wire_length_um,350847
tilapia_ldu,bench_cycles,3727
tilapia_ldu,bench_hit_latency_cycles,8
tilapia_ldu,bench_hit_latency_spread_cycles,0
tilapia_ldu,bench_independent_stalls,0
tilapia_ldu,bench_loads_per_cycle,2
tilapia_ldu,cell_area_um2,8628.95
tilapia_ldu,core_area_um2,148256
tilapia_ldu,die_area_um2,148256
tilapia_ldu,excepted_endpoints,0
tilapia_ldu,exceptions,1
tilapia_ldu,hold_slack_ns,0.012089
tilapia_ldu,period_ns,1.06667
tilapia_ldu,power_mw,310.807
tilapia_ldu,setup_slack_ns,0.025342
tilapia_ldu,synth_cells,38560
tilapia_ldu,timed_endpoints,57454
tilapia_ldu,wire_length_um,968644
