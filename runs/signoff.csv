name,figure,value
cfr,bench_block_cycles,3072
cfr,bench_latency_cycles,5932
cfr,cell_area_um2,24243.6
cfr,cell_power_mw,72.1213
cfr,core_area_um2,87886.7
cfr,die_area_um2,89183.2
cfr,excepted_endpoints,324
cfr,exceptions,14
cfr,hold_slack_ns,0.008943
cfr,latency_spread_cycles,0
cfr,max_delays_ns,0.678
cfr,period_ns,0.678168
cfr,power_mw,302.188
cfr,setup_slack_ns,0.015764
cfr,synth_cells,141181
cfr,timed_endpoints,125426
cfr,wire_length_um,1.04322e+06
cfr_eco,bench_block_cycles,3072
cfr_eco,bench_latency_cycles,5932
cfr_eco,cell_area_um2,25498.9
cfr_eco,cell_power_mw,72.1917
cfr_eco,core_area_um2,87886.7
cfr_eco,die_area_um2,89183.2
cfr_eco,excepted_endpoints,324
cfr_eco,exceptions,14
cfr_eco,hold_slack_ns,0.007303
cfr_eco,latency_spread_cycles,0
cfr_eco,max_delays_ns,0.678
cfr_eco,period_ns,0.678168
cfr_eco,power_mw,302.251
cfr_eco,setup_slack_ns,0.013936
cfr_eco,synth_cells,142927
cfr_eco,timed_endpoints,125260
cfr_eco,wire_length_um,1.04625e+06
cfr_metal,bench_block_cycles,3072
cfr_metal,bench_latency_cycles,5932
cfr_metal,cell_area_um2,24561.7
cfr_metal,cell_power_mw,72.3509
cfr_metal,core_area_um2,87886.7
cfr_metal,die_area_um2,89183.2
cfr_metal,excepted_endpoints,324
cfr_metal,exceptions,14
cfr_metal,hold_slack_ns,0.006471
cfr_metal,latency_spread_cycles,0
cfr_metal,max_delays_ns,0.678
cfr_metal,period_ns,0.678168
cfr_metal,power_mw,302.418
cfr_metal,setup_slack_ns,0.013657
cfr_metal,synth_cells,143846
cfr_metal,timed_endpoints,125256
cfr_metal,wire_length_um,1.0571e+06
