name,figure,value
cfr,bench_block_cycles,3072
cfr,bench_latency_cycles,5932
cfr,cell_area_um2,23984.6
cfr,cell_power_mw,73.9932
cfr,core_area_um2,87886.7
cfr,die_area_um2,89183.2
cfr,excepted_endpoints,324
cfr,exceptions,14
cfr,hold_slack_ns,0.008259
cfr,latency_spread_cycles,0
cfr,max_delays_ns,0.678
cfr,period_ns,0.678168
cfr,power_mw,304.042
cfr,setup_slack_ns,0.036141
cfr,synth_cells,137078
cfr,timed_endpoints,125302
cfr,wire_length_um,1.02556e+06
cfr_eco,bench_block_cycles,3072
cfr_eco,bench_latency_cycles,5932
cfr_eco,cell_area_um2,24053.9
cfr_eco,core_area_um2,87886.7
cfr_eco,die_area_um2,89183.2
cfr_eco,excepted_endpoints,324
cfr_eco,exceptions,14
cfr_eco,hold_slack_ns,0.008507
cfr_eco,latency_spread_cycles,0
cfr_eco,max_delays_ns,0.678
cfr_eco,period_ns,0.678168
cfr_eco,power_mw,309.599
cfr_eco,setup_slack_ns,0.039599
cfr_eco,synth_cells,138869
cfr_eco,timed_endpoints,125056
cfr_eco,wire_length_um,1.03598e+06
