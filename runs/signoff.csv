name,figure,value
popayan_pd,bench_cycles,9972
popayan_pd,bench_held_triangles_per_kcycle,4000
popayan_pd,bench_max_latency_cycles,7
popayan_pd,bench_peak_end_ns,8824
popayan_pd,bench_peak_start_ns,8369
popayan_pd,bench_random_engines_per_100_triangles,150
popayan_pd,bench_random_stalled_triangles_per_kcycle,1110
popayan_pd,bench_random_triangles_per_kcycle,3250
popayan_pd,bench_triangles_per_kcycle,4000
popayan_pd,cell_area_um2,9262.79
popayan_pd,core_area_um2,25098.6
popayan_pd,die_area_um2,26192.4
popayan_pd,excepted_endpoints,7076
popayan_pd,exceptions,13
popayan_pd,hold_slack_ns,0.009974
popayan_pd,max_delays_ns,0.9091
popayan_pd,period_ns,0.9091
popayan_pd,power_mw,96.8915
popayan_pd,setup_slack_ns,0.071439
popayan_pd,synth_cells,47553
popayan_pd,timed_endpoints,95907
popayan_pd,wire_length_um,483092
popayan_pd_1200,bench_cycles,9970
popayan_pd_1200,bench_held_triangles_per_kcycle,4000
popayan_pd_1200,bench_max_latency_cycles,7
popayan_pd_1200,bench_peak_end_ns,8084
popayan_pd_1200,bench_peak_start_ns,7667
popayan_pd_1200,bench_random_engines_per_100_triangles,150
popayan_pd_1200,bench_random_stalled_triangles_per_kcycle,1719
popayan_pd_1200,bench_random_triangles_per_kcycle,3248
popayan_pd_1200,bench_triangles_per_kcycle,4000
popayan_pd_1200,cell_area_um2,9262.79
popayan_pd_1200,core_area_um2,25098.6
popayan_pd_1200,die_area_um2,26192.4
popayan_pd_1200,excepted_endpoints,7076
popayan_pd_1200,exceptions,13
popayan_pd_1200,hold_slack_ns,0.009974
popayan_pd_1200,max_delays_ns,0.8333
popayan_pd_1200,period_ns,0.8333
popayan_pd_1200,power_mw,105.513
popayan_pd_1200,setup_slack_ns,0.037329
popayan_pd_1200,synth_cells,47553
popayan_pd_1200,timed_endpoints,95907
popayan_pd_1200,wire_length_um,483092
popayan_pd_1_1,bench_cycles,9972
popayan_pd_1_1,bench_held_triangles_per_kcycle,4000
popayan_pd_1_1,bench_max_latency_cycles,7
popayan_pd_1_1,bench_peak_end_ns,8824
popayan_pd_1_1,bench_peak_start_ns,8369
popayan_pd_1_1,bench_random_engines_per_100_triangles,150
popayan_pd_1_1,bench_random_stalled_triangles_per_kcycle,1110
popayan_pd_1_1,bench_random_triangles_per_kcycle,3250
popayan_pd_1_1,bench_triangles_per_kcycle,4000
popayan_pd_1_1,cell_area_um2,9213.47
popayan_pd_1_1,core_area_um2,25098.6
popayan_pd_1_1,die_area_um2,26192.4
popayan_pd_1_1,excepted_endpoints,7084
popayan_pd_1_1,exceptions,13
popayan_pd_1_1,hold_slack_ns,0.009258
popayan_pd_1_1,max_delays_ns,0.9091
popayan_pd_1_1,period_ns,0.9091
popayan_pd_1_1,power_mw,97.2188
popayan_pd_1_1,setup_slack_ns,0.03664
popayan_pd_1_1,synth_cells,47693
popayan_pd_1_1,timed_endpoints,95910
popayan_pd_1_1,wire_length_um,475393
popayan_pd_2_1,bench_cycles,9972
popayan_pd_2_1,bench_held_triangles_per_kcycle,4000
popayan_pd_2_1,bench_max_latency_cycles,7
popayan_pd_2_1,bench_peak_end_ns,8824
popayan_pd_2_1,bench_peak_start_ns,8369
popayan_pd_2_1,bench_random_engines_per_100_triangles,150
popayan_pd_2_1,bench_random_stalled_triangles_per_kcycle,1110
popayan_pd_2_1,bench_random_triangles_per_kcycle,3250
popayan_pd_2_1,bench_triangles_per_kcycle,4000
popayan_pd_2_1,cell_area_um2,9262.79
popayan_pd_2_1,core_area_um2,25098.6
popayan_pd_2_1,die_area_um2,26192.4
popayan_pd_2_1,excepted_endpoints,7084
popayan_pd_2_1,exceptions,13
popayan_pd_2_1,hold_slack_ns,0.009974
popayan_pd_2_1,max_delays_ns,0.9091
popayan_pd_2_1,period_ns,0.9091
popayan_pd_2_1,power_mw,96.898
popayan_pd_2_1,setup_slack_ns,0.070176
popayan_pd_2_1,synth_cells,47500
popayan_pd_2_1,timed_endpoints,95913
popayan_pd_2_1,wire_length_um,484795
popayan_pd_2_1_1200,bench_cycles,9970
popayan_pd_2_1_1200,bench_held_triangles_per_kcycle,4000
popayan_pd_2_1_1200,bench_max_latency_cycles,7
popayan_pd_2_1_1200,bench_peak_end_ns,8084
popayan_pd_2_1_1200,bench_peak_start_ns,7667
popayan_pd_2_1_1200,bench_random_engines_per_100_triangles,150
popayan_pd_2_1_1200,bench_random_stalled_triangles_per_kcycle,1719
popayan_pd_2_1_1200,bench_random_triangles_per_kcycle,3248
popayan_pd_2_1_1200,bench_triangles_per_kcycle,4000
popayan_pd_2_1_1200,cell_area_um2,9262.79
popayan_pd_2_1_1200,core_area_um2,25098.6
popayan_pd_2_1_1200,die_area_um2,26192.4
popayan_pd_2_1_1200,excepted_endpoints,7084
popayan_pd_2_1_1200,exceptions,13
popayan_pd_2_1_1200,hold_slack_ns,0.009974
popayan_pd_2_1_1200,max_delays_ns,0.8333
popayan_pd_2_1_1200,period_ns,0.8333
popayan_pd_2_1_1200,power_mw,105.52
popayan_pd_2_1_1200,setup_slack_ns,0.020124
popayan_pd_2_1_1200,synth_cells,47500
popayan_pd_2_1_1200,timed_endpoints,95913
popayan_pd_2_1_1200,wire_length_um,484795
