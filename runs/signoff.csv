name,figure,value
lane,bench_cycles,33553
lane,bench_latency12_max_cycles,12
lane,bench_latency22_max_cycles,25
lane,bench_nodelete_fast_recentres,6
lane,bench_nodelete_recentre_events,45
lane,bench_nodelete_slow_recentres,39
lane,bench_occupancy12_min_words,4
lane,bench_occupancy22_min_words,4
lane,bench_traffic_end_ns,29280
lane,bench_traffic_start_ns,7746
lane,bench_words_per_kcycle,1000
lane,cell_area_um2,4584.37
lane,core_area_um2,8058.54
lane,die_area_um2,8474.01
lane,excepted_endpoints,12472
lane,exceptions,25
lane,hold_slack_ns,0.00243
lane,max_delays_ns,15.1049
lane,period_ns,0.888889
lane,power_mw,13.5394
lane,setup_slack_ns,0.081803
lane,synth_cells,22442
lane,timed_endpoints,29073
lane,wire_length_um,106381
quad,bench_cycles,33553
quad,bench_latency12_max_cycles,12
quad,bench_latency22_max_cycles,25
quad,bench_nodelete_fast_recentres,6
quad,bench_nodelete_recentre_events,45
quad,bench_nodelete_slow_recentres,39
quad,bench_occupancy12_min_words,4
quad,bench_occupancy22_min_words,4
quad,bench_traffic_end_ns,29280
quad,bench_traffic_start_ns,7746
quad,bench_words_per_kcycle,1000
quad,cell_area_um2,2958.09
quad,core_area_um2,57510.1
quad,die_area_um2,58710
quad,excepted_endpoints,716
quad,exceptions,22
quad,hold_slack_ns,0.002041
quad,max_delays_ns,11.3333
quad,multicycles,3
quad,period_ns,0.888889
quad,power_mw,113.095
quad,setup_slack_ns,0.048667
quad,synth_cells,11143
quad,timed_endpoints,20293
quad,wire_length_um,285448
