name,figure,value
carina_lrt,bench_fft_cycles,10797
carina_lrt,bench_fit_cycles,1284
carina_lrt,bench_tag_latency_cycles,5
carina_lrt,bench_tagged_pixels_per_cycle,4
carina_lrt,cell_area_um2,1.53198e+06
carina_lrt,core_area_um2,4.08351e+06
carina_lrt,die_area_um2,4.17759e+06
carina_lrt,excepted_endpoints,1686
carina_lrt,exceptions,8
carina_lrt,hold_slack_ns,0.048868
carina_lrt,max_delays_ns,48.333
carina_lrt,period_ns,8.333
carina_lrt,power_mw,70.2223
carina_lrt,setup_slack_ns,0.088671
carina_lrt,synth_cells,149139
carina_lrt,tag_latency_spread,0
carina_lrt,timed_endpoints,44927
carina_lrt,wire_length_um,5.09895e+06
carina_lrt_eco,bench_fft_cycles,10797
carina_lrt_eco,bench_fit_cycles,1284
carina_lrt_eco,bench_tag_latency_cycles,5
carina_lrt_eco,bench_tagged_pixels_per_cycle,4
carina_lrt_eco,cell_area_um2,1.51303e+06
carina_lrt_eco,core_area_um2,4.08351e+06
carina_lrt_eco,die_area_um2,4.17759e+06
carina_lrt_eco,excepted_endpoints,1686
carina_lrt_eco,exceptions,8
carina_lrt_eco,hold_slack_ns,0.051292
carina_lrt_eco,max_delays_ns,48.333
carina_lrt_eco,period_ns,8.333
carina_lrt_eco,power_mw,70.1143
carina_lrt_eco,setup_slack_ns,0.099354
carina_lrt_eco,synth_cells,148063
carina_lrt_eco,tag_latency_spread,0
carina_lrt_eco,timed_endpoints,44661
carina_lrt_eco,wire_length_um,4.97609e+06
carina_lrt_revb,bench_fft_cycles,10797
carina_lrt_revb,bench_fit_cycles,1284
carina_lrt_revb,bench_tag_latency_cycles,5
carina_lrt_revb,bench_tagged_pixels_per_cycle,4
carina_lrt_revb,cell_area_um2,1.52579e+06
carina_lrt_revb,core_area_um2,3.673e+06
carina_lrt_revb,die_area_um2,3.76418e+06
carina_lrt_revb,excepted_endpoints,1686
carina_lrt_revb,exceptions,8
carina_lrt_revb,hold_slack_ns,0.060108
carina_lrt_revb,max_delays_ns,48.333
carina_lrt_revb,period_ns,8.333
carina_lrt_revb,power_mw,71.6063
carina_lrt_revb,setup_slack_ns,0.059138
carina_lrt_revb,synth_cells,149139
carina_lrt_revb,tag_latency_spread,0
carina_lrt_revb,timed_endpoints,44927
carina_lrt_revb,wire_length_um,5.91112e+06
carina_lrt_revb_eco,bench_fft_cycles,10797
carina_lrt_revb_eco,bench_fit_cycles,1284
carina_lrt_revb_eco,bench_tag_latency_cycles,5
carina_lrt_revb_eco,bench_tagged_pixels_per_cycle,4
carina_lrt_revb_eco,cell_area_um2,1.51711e+06
carina_lrt_revb_eco,core_area_um2,3.673e+06
carina_lrt_revb_eco,die_area_um2,3.76418e+06
carina_lrt_revb_eco,excepted_endpoints,1686
carina_lrt_revb_eco,exceptions,8
carina_lrt_revb_eco,hold_slack_ns,0.050151
carina_lrt_revb_eco,max_delays_ns,48.333
carina_lrt_revb_eco,period_ns,8.333
carina_lrt_revb_eco,power_mw,71.3256
carina_lrt_revb_eco,setup_slack_ns,0.107135
carina_lrt_revb_eco,synth_cells,148063
carina_lrt_revb_eco,tag_latency_spread,0
carina_lrt_revb_eco,timed_endpoints,44661
carina_lrt_revb_eco,wire_length_um,5.78481e+06
