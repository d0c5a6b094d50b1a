name,figure,value
cfr,bench_block_cycles,3072
cfr,bench_latency_cycles,5932
cfr,cell_area_um2,23869.7
cfr,core_area_um2,87886.7
cfr,die_area_um2,89183.2
cfr,excepted_endpoints,324
cfr,exceptions,14
cfr,hold_slack_ns,0.008507
cfr,latency_spread_cycles,0
cfr,max_delays_ns,0.678
cfr,period_ns,0.678168
cfr,power_mw,308.93
cfr,setup_slack_ns,0.048171
cfr,synth_cells,137705
cfr,timed_endpoints,123872
cfr,wire_length_um,1.00548e+06
