name,figure,value
btag,bench_candidates_per_kcycle,1000
btag,bench_cycles,39680
btag,bench_hits_per_kcycle,8000
btag,bench_kaon_hits_per_kcycle,6161
btag,bench_max_latency_cycles,93
btag,bench_random_hits_per_kcycle,6997
btag,bench_tracks_per_kcycle,1000
btag,cell_area_um2,2.27635e+06
btag,core_area_um2,7.59326e+06
btag,die_area_um2,7.62489e+06
btag,excepted_endpoints,4940
btag,exceptions,18
btag,hold_slack_ns,0.017929
btag,max_delays_ns,9.6
btag,period_ns,9.615
btag,power_mw,263.108
btag,setup_slack_ns,-0.36494
btag,synth_cells,160826
btag,timed_endpoints,126075
btag,wire_length_um,1.13529e+07
btag_eco,bench_candidates_per_kcycle,1000
btag_eco,bench_cycles,39680
btag_eco,bench_hits_per_kcycle,8000
btag_eco,bench_kaon_hits_per_kcycle,6161
btag_eco,bench_max_latency_cycles,93
btag_eco,bench_random_hits_per_kcycle,6997
btag_eco,bench_tracks_per_kcycle,1000
btag_eco,cell_area_um2,2.27499e+06
btag_eco,core_area_um2,7.59326e+06
btag_eco,die_area_um2,7.62489e+06
btag_eco,excepted_endpoints,4940
btag_eco,exceptions,18
btag_eco,hold_slack_ns,0.022065
btag_eco,max_delays_ns,9.6
btag_eco,period_ns,9.615
btag_eco,power_mw,265.827
btag_eco,setup_slack_ns,-0.807585
btag_eco,synth_cells,160826
btag_eco,timed_endpoints,126075
btag_eco,wire_length_um,1.13295e+07
