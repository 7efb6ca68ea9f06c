name,figure,value
dpr_lane,bench_header_interval_cycles,4
dpr_lane,bench_latency_cycles,13
dpr_lane,cell_area_um2,7765.59
dpr_lane,core_area_um2,21336.7
dpr_lane,die_area_um2,21975
dpr_lane,excepted_endpoints,48
dpr_lane,exceptions,3
dpr_lane,hold_slack_ns,0.001824
dpr_lane,multicycles,3
dpr_lane,period_ns,0.833
dpr_lane,power_mw,31.1276
dpr_lane,setup_slack_ns,0.00805
dpr_lane,synth_cells,41195
dpr_lane,timed_endpoints,80481
dpr_lane,wire_length_um,398653
fernbird_dpr,bench_header_interval_cycles,4
fernbird_dpr,bench_latency_cycles,13
fernbird_dpr,cell_area_um2,3992.15
fernbird_dpr,core_area_um2,134764
fernbird_dpr,die_area_um2,136662
fernbird_dpr,excepted_endpoints,3500
fernbird_dpr,exceptions,20
fernbird_dpr,hold_slack_ns,-0.049256
fernbird_dpr,max_delays_ns,35.833
fernbird_dpr,multicycles,3
fernbird_dpr,period_ns,0.833
fernbird_dpr,power_mw,169.185
fernbird_dpr,setup_slack_ns,-0.204009
fernbird_dpr,synth_cells,18238
fernbird_dpr,timed_endpoints,50914
fernbird_dpr,wire_length_um,541378
