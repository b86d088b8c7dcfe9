name,figure,value
kerava_stbc,bench_combine_cycles,1872
kerava_stbc,bench_full_end_ns,56076
kerava_stbc,bench_full_start_ns,28074
kerava_stbc,bench_idle_end_ns,20535
kerava_stbc,bench_idle_start_ns,89
kerava_stbc,bench_lanes,1
kerava_stbc,bench_pair_latency_cycles,1955
kerava_stbc,bench_partial_end_ns,56076
kerava_stbc,bench_partial_start_ns,28074
kerava_stbc,bench_phase_latency_cycles,27
kerava_stbc,cell_area_um2,14317.6
kerava_stbc,core_area_um2,51930.6
kerava_stbc,die_area_um2,52962
kerava_stbc,excepted_endpoints,8
kerava_stbc,exceptions,7
kerava_stbc,hold_slack_ns,-0.007308
kerava_stbc,lane_cycles_per_pair,1872
kerava_stbc,max_delays_ns,0.889
kerava_stbc,period_ns,0.889
kerava_stbc,power_mw,31.0029
kerava_stbc,setup_slack_ns,-0.0515
kerava_stbc,synth_cells,96204
kerava_stbc,timed_endpoints,41880
kerava_stbc,wire_length_um,746758
