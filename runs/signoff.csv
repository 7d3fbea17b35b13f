name,figure,value
score_tile,bench_event_interval_cycles,57.8
score_tile,bench_idle_end_ns,28815
score_tile,bench_idle_start_ns,251
score_tile,bench_lone_event_latency_cycles,101.3
score_tile,cell_area_um2,107516
score_tile,core_area_um2,239230
score_tile,die_area_um2,826708
score_tile,excepted_endpoints,0
score_tile,exceptions,4
score_tile,hold_slack_ns,0.098132
score_tile,period_ns,9.523
score_tile,power_mw,12.199
score_tile,setup_slack_ns,1.11473
score_tile,synth_cells,4720
score_tile,timed_endpoints,5318
score_tile,wire_length_um,309180
score_tile_120,bench_event_interval_cycles,57.8
score_tile_120,bench_idle_end_ns,25231
score_tile_120,bench_idle_start_ns,231
score_tile_120,bench_lone_event_latency_cycles,100.6
score_tile_120,cell_area_um2,110112
score_tile_120,core_area_um2,239230
score_tile_120,die_area_um2,826708
score_tile_120,excepted_endpoints,0
score_tile_120,exceptions,4
score_tile_120,hold_slack_ns,0.09913
score_tile_120,period_ns,8.333
score_tile_120,power_mw,13.5471
score_tile_120,setup_slack_ns,0.158727
score_tile_120,synth_cells,4729
score_tile_120,timed_endpoints,5432
score_tile_120,wire_length_um,311022
score_tile_120_lp,bench_event_interval_cycles,57.8
score_tile_120_lp,bench_idle_end_ns,25231
score_tile_120_lp,bench_idle_start_ns,231
score_tile_120_lp,bench_lone_event_latency_cycles,100.6
score_tile_120_lp,cell_area_um2,110049
score_tile_120_lp,core_area_um2,239230
score_tile_120_lp,die_area_um2,826708
score_tile_120_lp,excepted_endpoints,0
score_tile_120_lp,exceptions,4
score_tile_120_lp,hold_slack_ns,0.101147
score_tile_120_lp,period_ns,8.333
score_tile_120_lp,power_mw,12.1322
score_tile_120_lp,setup_slack_ns,0.261367
score_tile_120_lp,synth_cells,4304
score_tile_120_lp,timed_endpoints,5612
score_tile_120_lp,wire_length_um,305074
score_tile_eco,bench_event_interval_cycles,57.8
score_tile_eco,bench_idle_end_ns,28815
score_tile_eco,bench_idle_start_ns,251
score_tile_eco,bench_lone_event_latency_cycles,101.3
score_tile_eco,cell_area_um2,110330
score_tile_eco,core_area_um2,239230
score_tile_eco,die_area_um2,826708
score_tile_eco,excepted_endpoints,0
score_tile_eco,exceptions,4
score_tile_eco,hold_slack_ns,0.097287
score_tile_eco,period_ns,9.523
score_tile_eco,power_mw,12.4486
score_tile_eco,setup_slack_ns,1.10336
score_tile_eco,synth_cells,4726
score_tile_eco,timed_endpoints,5432
score_tile_eco,wire_length_um,321643
truss_pos,bench_event_interval_cycles,57.8
truss_pos,bench_idle_end_ns,28815
truss_pos,bench_idle_start_ns,251
truss_pos,bench_lone_event_latency_cycles,101.3
truss_pos,cell_area_um2,239780
truss_pos,core_area_um2,4.79045e+06
truss_pos,die_area_um2,8.8209e+06
truss_pos,excepted_endpoints,1978
truss_pos,exceptions,20
truss_pos,hold_slack_ns,0.090424
truss_pos,max_delays_ns,9.523
truss_pos,multicycles,3
truss_pos,period_ns,9.523
truss_pos,power_mw,71.3843
truss_pos,setup_slack_ns,0.210093
truss_pos,synth_cells,8098
truss_pos,timed_endpoints,15378
truss_pos,wire_length_um,1.20303e+06
truss_pos_120,bench_event_interval_cycles,57.8
truss_pos_120,bench_idle_end_ns,25231
truss_pos_120,bench_idle_start_ns,231
truss_pos_120,bench_lone_event_latency_cycles,100.6
truss_pos_120,cell_area_um2,281036
truss_pos_120,core_area_um2,4.79045e+06
truss_pos_120,die_area_um2,8.8209e+06
truss_pos_120,event_rate_meps,2.07612
truss_pos_120,excepted_endpoints,2110
truss_pos_120,exceptions,20
truss_pos_120,hold_slack_ns,0.091211
truss_pos_120,max_delays_ns,8.333
truss_pos_120,multicycles,3
truss_pos_120,period_ns,8.333
truss_pos_120,power_mw,82.7738
truss_pos_120,setup_slack_ns,0.617453
truss_pos_120,synth_cells,9465
truss_pos_120,timed_endpoints,17328
truss_pos_120,wire_length_um,1.36124e+06
truss_pos_120_lp,bench_event_interval_cycles,57.8
truss_pos_120_lp,bench_idle_end_ns,25231
truss_pos_120_lp,bench_idle_start_ns,231
truss_pos_120_lp,bench_lone_event_latency_cycles,100.6
truss_pos_120_lp,cell_area_um2,264931
truss_pos_120_lp,core_area_um2,4.79045e+06
truss_pos_120_lp,die_area_um2,8.8209e+06
truss_pos_120_lp,event_rate_meps,2.07612
truss_pos_120_lp,excepted_endpoints,2110
truss_pos_120_lp,exceptions,20
truss_pos_120_lp,hold_slack_ns,0.076163
truss_pos_120_lp,max_delays_ns,8.333
truss_pos_120_lp,multicycles,3
truss_pos_120_lp,period_ns,8.333
truss_pos_120_lp,power_mw,71.9576
truss_pos_120_lp,setup_slack_ns,0.524324
truss_pos_120_lp,synth_cells,7397
truss_pos_120_lp,timed_endpoints,17787
truss_pos_120_lp,wire_length_um,1.30286e+06
truss_pos_120_metal,bench_event_interval_cycles,57.8
truss_pos_120_metal,bench_idle_end_ns,25231
truss_pos_120_metal,bench_idle_start_ns,231
truss_pos_120_metal,bench_lone_event_latency_cycles,100.6
truss_pos_120_metal,cell_area_um2,281036
truss_pos_120_metal,core_area_um2,4.79045e+06
truss_pos_120_metal,die_area_um2,8.8209e+06
truss_pos_120_metal,event_rate_meps,2.07612
truss_pos_120_metal,excepted_endpoints,2110
truss_pos_120_metal,exceptions,20
truss_pos_120_metal,hold_slack_ns,0.09122
truss_pos_120_metal,max_delays_ns,8.333
truss_pos_120_metal,multicycles,3
truss_pos_120_metal,period_ns,8.333
truss_pos_120_metal,power_mw,82.7746
truss_pos_120_metal,setup_slack_ns,0.617453
truss_pos_120_metal,synth_cells,9483
truss_pos_120_metal,timed_endpoints,17328
truss_pos_120_metal,wire_length_um,1.36558e+06
truss_pos_eco,bench_event_interval_cycles,57.8
truss_pos_eco,bench_idle_end_ns,28815
truss_pos_eco,bench_idle_start_ns,251
truss_pos_eco,bench_lone_event_latency_cycles,101.3
truss_pos_eco,cell_area_um2,271732
truss_pos_eco,core_area_um2,4.79045e+06
truss_pos_eco,die_area_um2,8.8209e+06
truss_pos_eco,excepted_endpoints,2122
truss_pos_eco,exceptions,20
truss_pos_eco,hold_slack_ns,0.104916
truss_pos_eco,max_delays_ns,9.523
truss_pos_eco,multicycles,3
truss_pos_eco,period_ns,9.523
truss_pos_eco,power_mw,74.112
truss_pos_eco,setup_slack_ns,0.201473
truss_pos_eco,synth_cells,9480
truss_pos_eco,timed_endpoints,17332
truss_pos_eco,wire_length_um,1.37164e+06
