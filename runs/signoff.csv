name,figure,value
anianiau_cfo,bench_estimate_latency_cycles,12352
anianiau_cfo,bench_loop_turnaround_cycles,23
anianiau_cfo,cell_area_um2,10255
anianiau_cfo,core_area_um2,37892.1
anianiau_cfo,die_area_um2,39628.9
anianiau_cfo,excepted_endpoints,28
anianiau_cfo,exceptions,11
anianiau_cfo,hold_slack_ns,0.010026
anianiau_cfo,max_delays_ns,21.129
anianiau_cfo,period_ns,0.893
anianiau_cfo,power_mw,49.4272
anianiau_cfo,setup_slack_ns,0.039433
anianiau_cfo,synth_cells,56915
anianiau_cfo,timed_endpoints,66590
anianiau_cfo,wire_length_um,360906
anianiau_cfo_eco1,bench_estimate_latency_cycles,12352
anianiau_cfo_eco1,bench_loop_turnaround_cycles,23
anianiau_cfo_eco1,cell_area_um2,10301
anianiau_cfo_eco1,core_area_um2,37892.1
anianiau_cfo_eco1,die_area_um2,39628.9
anianiau_cfo_eco1,excepted_endpoints,28
anianiau_cfo_eco1,exceptions,11
anianiau_cfo_eco1,hold_slack_ns,0.010024
anianiau_cfo_eco1,max_delays_ns,21.129
anianiau_cfo_eco1,period_ns,0.893
anianiau_cfo_eco1,power_mw,49.4109
anianiau_cfo_eco1,setup_slack_ns,0.027536
anianiau_cfo_eco1,synth_cells,57127
anianiau_cfo_eco1,timed_endpoints,66658
anianiau_cfo_eco1,wire_length_um,375977
anianiau_cfo_eco2,bench_estimate_latency_cycles,12352
anianiau_cfo_eco2,bench_loop_turnaround_cycles,23
anianiau_cfo_eco2,cell_area_um2,10382.8
anianiau_cfo_eco2,core_area_um2,37892.1
anianiau_cfo_eco2,die_area_um2,39628.9
anianiau_cfo_eco2,excepted_endpoints,28
anianiau_cfo_eco2,exceptions,11
anianiau_cfo_eco2,hold_slack_ns,0.010023
anianiau_cfo_eco2,max_delays_ns,21.129
anianiau_cfo_eco2,period_ns,0.893
anianiau_cfo_eco2,power_mw,49.414
anianiau_cfo_eco2,setup_slack_ns,0.026942
anianiau_cfo_eco2,synth_cells,56760
anianiau_cfo_eco2,timed_endpoints,66662
anianiau_cfo_eco2,wire_length_um,376742
anianiau_cfo_l2,bench_estimate_latency_cycles,6208
anianiau_cfo_l2,bench_loop_turnaround_cycles,16
anianiau_cfo_l2,cell_area_um2,11955.8
anianiau_cfo_l2,core_area_um2,40244.9
anianiau_cfo_l2,die_area_um2,42034.1
anianiau_cfo_l2,excepted_endpoints,28
anianiau_cfo_l2,exceptions,11
anianiau_cfo_l2,hold_slack_ns,0.00992
anianiau_cfo_l2,max_delays_ns,21.129
anianiau_cfo_l2,period_ns,0.893
anianiau_cfo_l2,power_mw,52.2423
anianiau_cfo_l2,setup_slack_ns,0.029323
anianiau_cfo_l2,synth_cells,67119
anianiau_cfo_l2,timed_endpoints,69210
anianiau_cfo_l2,wire_length_um,504815
anianiau_cfo_lp,bench_estimate_latency_cycles,12352
anianiau_cfo_lp,bench_loop_turnaround_cycles,23
anianiau_cfo_lp,cell_area_um2,10405
anianiau_cfo_lp,core_area_um2,37892.1
anianiau_cfo_lp,die_area_um2,39628.9
anianiau_cfo_lp,excepted_endpoints,28
anianiau_cfo_lp,exceptions,11
anianiau_cfo_lp,hold_slack_ns,0.010053
anianiau_cfo_lp,logic_power_mw,8.4023
anianiau_cfo_lp,max_delays_ns,21.129
anianiau_cfo_lp,period_ns,0.893
anianiau_cfo_lp,power_mw,22.8013
anianiau_cfo_lp,setup_slack_ns,0.0302
anianiau_cfo_lp,synth_cells,55137
anianiau_cfo_lp,timed_endpoints,64776
anianiau_cfo_lp,wire_length_um,359990
anianiau_cfo_lp_eco,bench_estimate_latency_cycles,12352
anianiau_cfo_lp_eco,bench_loop_turnaround_cycles,23
anianiau_cfo_lp_eco,cell_area_um2,10406.5
anianiau_cfo_lp_eco,core_area_um2,37892.1
anianiau_cfo_lp_eco,die_area_um2,39628.9
anianiau_cfo_lp_eco,excepted_endpoints,28
anianiau_cfo_lp_eco,exceptions,11
anianiau_cfo_lp_eco,hold_slack_ns,0.010053
anianiau_cfo_lp_eco,logic_power_mw,8.40665
anianiau_cfo_lp_eco,max_delays_ns,21.129
anianiau_cfo_lp_eco,period_ns,0.893
anianiau_cfo_lp_eco,power_mw,22.8056
anianiau_cfo_lp_eco,setup_slack_ns,0.0302
anianiau_cfo_lp_eco,synth_cells,54897
anianiau_cfo_lp_eco,timed_endpoints,64784
anianiau_cfo_lp_eco,wire_length_um,360115
anianiau_cfo_spare,bench_estimate_latency_cycles,12352
anianiau_cfo_spare,bench_loop_turnaround_cycles,23
anianiau_cfo_spare,cell_area_um2,10382.8
anianiau_cfo_spare,core_area_um2,37892.1
anianiau_cfo_spare,die_area_um2,39628.9
anianiau_cfo_spare,excepted_endpoints,28
anianiau_cfo_spare,exceptions,11
anianiau_cfo_spare,hold_slack_ns,0.010023
anianiau_cfo_spare,max_delays_ns,21.129
anianiau_cfo_spare,period_ns,0.893
anianiau_cfo_spare,power_mw,49.4118
anianiau_cfo_spare,setup_slack_ns,0.027396
anianiau_cfo_spare,synth_cells,57127
anianiau_cfo_spare,timed_endpoints,66658
anianiau_cfo_spare,wire_length_um,376411
