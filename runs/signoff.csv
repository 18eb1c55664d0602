name,figure,value
dce,bench_direct_alone_latency_cycles,7
dce,bench_direct_cycles_per_sector,33
dce,bench_direct_latency_cycles,7
dce,bench_peak_end_ns,77148
dce,bench_peak_start_ns,38175
dce,bench_rebuilt_alone_latency_cycles,11
dce,cell_area_um2,1.16636e+06
dce,core_area_um2,5.55318e+06
dce,die_area_um2,5.65789e+06
dce,excepted_endpoints,5046
dce,exceptions,23
dce,hold_slack_ns,0.118692
dce,max_delays_ns,8
dce,multicycles,3
dce,period_ns,8
dce,power_mw,261.172
dce,setup_slack_ns,0.101746
dce,synth_cells,41110
dce,timed_endpoints,71401
dce,wire_length_um,5.63705e+06
