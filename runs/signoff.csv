name,figure,value
zrf_quad,bench_cycles,6428
zrf_quad,cell_area_um2,188172
zrf_quad,core_area_um2,252724
zrf_quad,die_area_um2,263424
zrf_quad,excepted_endpoints,0
zrf_quad,exceptions,2
zrf_quad,hold_slack_ns,0.150729
zrf_quad,period_ns,9.433
zrf_quad,power_mw,9.65937
zrf_quad,setup_slack_ns,0.26395
zrf_quad,synth_cells,13711
zrf_quad,timed_endpoints,15632
zrf_quad,wire_length_um,786255
zrf_top,bench_cycles,1945
zrf_top,bench_latency_cycles,17
zrf_top,bench_tracks_per_frame,8
zrf_top,cell_area_um2,320026
zrf_top,core_area_um2,5.30054e+06
zrf_top,die_area_um2,5.41205e+06
zrf_top,excepted_endpoints,777
zrf_top,exceptions,24
zrf_top,hold_slack_ns,0.074728
zrf_top,max_delays_ns,43.433
zrf_top,multicycles,5
zrf_top,period_ns,9.433
zrf_top,power_mw,219.003
zrf_top,setup_slack_ns,0.728681
zrf_top,synth_cells,9992
zrf_top,timed_endpoints,41332
zrf_top,wire_length_um,3.20037e+06
zrf_top_eco,bench_cycles,1945
zrf_top_eco,bench_latency_cycles,17
zrf_top_eco,bench_tracks_per_frame,8
zrf_top_eco,cell_area_um2,315880
zrf_top_eco,core_area_um2,5.30054e+06
zrf_top_eco,die_area_um2,5.41205e+06
zrf_top_eco,excepted_endpoints,777
zrf_top_eco,exceptions,24
zrf_top_eco,hold_slack_ns,0.096485
zrf_top_eco,max_delays_ns,43.433
zrf_top_eco,multicycles,5
zrf_top_eco,period_ns,9.433
zrf_top_eco,power_mw,219.554
zrf_top_eco,setup_slack_ns,0.856982
zrf_top_eco,synth_cells,10072
zrf_top_eco,timed_endpoints,41332
zrf_top_eco,wire_length_um,3.14278e+06
