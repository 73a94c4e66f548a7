name,figure,value
vtx,bench_cycles,30663
vtx,bench_event_cycles,252
vtx,bench_latency_cycles,111
vtx,bench_traffic_end_ns,215921
vtx,bench_traffic_start_ns,1083
vtx,cell_area_um2,748396
vtx,core_area_um2,2.37397e+06
vtx,die_area_um2,2.44377e+06
vtx,excepted_endpoints,1464
vtx,exceptions,16
vtx,hold_slack_ns,0.050307
vtx,max_delays_ns,7.128
vtx,period_ns,7.128
vtx,power_mw,31.5112
vtx,setup_slack_ns,0.661179
vtx,synth_cells,37636
vtx,timed_endpoints,27453
vtx,wire_length_um,2.73361e+06
vtx-eco_taps,bench_cycles,30646
vtx-eco_taps,bench_event_cycles,252
vtx-eco_taps,bench_latency_cycles,111
vtx-eco_taps,bench_traffic_end_ns,215879
vtx-eco_taps,bench_traffic_start_ns,1041
vtx-eco_taps,cell_area_um2,776569
vtx-eco_taps,core_area_um2,2.37397e+06
vtx-eco_taps,die_area_um2,2.44377e+06
vtx-eco_taps,excepted_endpoints,1292
vtx-eco_taps,exceptions,16
vtx-eco_taps,hold_slack_ns,0.0075
vtx-eco_taps,max_delays_ns,7.128
vtx-eco_taps,period_ns,7.128
vtx-eco_taps,power_mw,37.7897
vtx-eco_taps,setup_slack_ns,0.131513
vtx-eco_taps,synth_cells,30017
vtx-eco_taps,timed_endpoints,26905
vtx-eco_taps,wire_length_um,2.71572e+06
vtx-status,bench_cycles,30663
vtx-status,bench_event_cycles,252
vtx-status,bench_latency_cycles,111
vtx-status,bench_traffic_end_ns,215921
vtx-status,bench_traffic_start_ns,1083
vtx-status,cell_area_um2,710945
vtx-status,core_area_um2,2.37397e+06
vtx-status,die_area_um2,2.44377e+06
vtx-status,excepted_endpoints,1320
vtx-status,exceptions,16
vtx-status,hold_slack_ns,0.049696
vtx-status,max_delays_ns,7.128
vtx-status,period_ns,7.128
vtx-status,power_mw,30.7489
vtx-status,setup_slack_ns,0.326306
vtx-status,synth_cells,29884
vtx-status,timed_endpoints,26959
vtx-status,wire_length_um,2.61835e+06
vtx_160,bench_cycles,30675
vtx_160,bench_event_cycles,252
vtx_160,bench_latency_cycles,111
vtx_160,bench_traffic_end_ns,188974
vtx_160,bench_traffic_start_ns,961
vtx_160,cell_area_um2,748396
vtx_160,core_area_um2,2.37397e+06
vtx_160,die_area_um2,2.44377e+06
vtx_160,excepted_endpoints,1464
vtx_160,exceptions,16
vtx_160,hold_slack_ns,0.050307
vtx_160,max_delays_ns,6.237
vtx_160,period_ns,6.237
vtx_160,power_mw,35.9812
vtx_160,setup_slack_ns,0.155371
vtx_160,synth_cells,37636
vtx_160,timed_endpoints,27453
vtx_160,wire_length_um,2.73361e+06
vtx_portrait,bench_cycles,30663
vtx_portrait,bench_event_cycles,252
vtx_portrait,bench_latency_cycles,111
vtx_portrait,bench_traffic_end_ns,215921
vtx_portrait,bench_traffic_start_ns,1083
vtx_portrait,cell_area_um2,739896
vtx_portrait,core_area_um2,2.37838e+06
vtx_portrait,die_area_um2,2.44377e+06
vtx_portrait,excepted_endpoints,1466
vtx_portrait,exceptions,16
vtx_portrait,hold_slack_ns,0.050958
vtx_portrait,max_delays_ns,7.128
vtx_portrait,period_ns,7.128
vtx_portrait,power_mw,29.9205
vtx_portrait,setup_slack_ns,0.071691
vtx_portrait,synth_cells,37636
vtx_portrait,timed_endpoints,27454
vtx_portrait,wire_length_um,2.62551e+06
