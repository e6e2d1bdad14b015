name,figure,value
gaeta_ser,bench_cycles,4117
gaeta_ser,bench_out_bytes_per_kcycle,32000
gaeta_ser,bench_window_end_ns,4020
gaeta_ser,bench_window_start_ns,437
gaeta_ser,cell_area_um2,11042.4
gaeta_ser,core_area_um2,32202.3
gaeta_ser,die_area_um2,33004.2
gaeta_ser,excepted_endpoints,22982
gaeta_ser,exceptions,20
gaeta_ser,hold_slack_ns,0.008428
gaeta_ser,max_delays_ns,8.409
gaeta_ser,period_ns,0.909
gaeta_ser,power_mw,88.7073
gaeta_ser,setup_slack_ns,0.044422
gaeta_ser,synth_cells,60765
gaeta_ser,timed_endpoints,60238
gaeta_ser,wire_length_um,526404
gaeta_ser_eco,bench_cycles,4117
gaeta_ser_eco,bench_out_bytes_per_kcycle,32000
gaeta_ser_eco,bench_window_end_ns,4020
gaeta_ser_eco,bench_window_start_ns,437
gaeta_ser_eco,cell_area_um2,11042.4
gaeta_ser_eco,core_area_um2,32202.3
gaeta_ser_eco,die_area_um2,33004.2
gaeta_ser_eco,excepted_endpoints,22984
gaeta_ser_eco,exceptions,20
gaeta_ser_eco,hold_slack_ns,0.008428
gaeta_ser_eco,max_delays_ns,8.409
gaeta_ser_eco,period_ns,0.909
gaeta_ser_eco,power_mw,88.7085
gaeta_ser_eco,setup_slack_ns,0.04442
gaeta_ser_eco,synth_cells,61132
gaeta_ser_eco,timed_endpoints,60242
gaeta_ser_eco,wire_length_um,527009
gaeta_ser_fast,bench_cycles,4117
gaeta_ser_fast,bench_out_bytes_per_kcycle,32000
gaeta_ser_fast,bench_window_end_ns,3714
gaeta_ser_fast,bench_window_start_ns,431
gaeta_ser_fast,cell_area_um2,11161.7
gaeta_ser_fast,core_area_um2,32202.3
gaeta_ser_fast,die_area_um2,33004.2
gaeta_ser_fast,excepted_endpoints,22980
gaeta_ser_fast,exceptions,20
gaeta_ser_fast,hold_slack_ns,0.010054
gaeta_ser_fast,max_delays_ns,8.333
gaeta_ser_fast,period_ns,0.833
gaeta_ser_fast,power_mw,94.3034
gaeta_ser_fast,setup_slack_ns,0.018614
gaeta_ser_fast,synth_cells,61120
gaeta_ser_fast,timed_endpoints,60240
gaeta_ser_fast,wire_length_um,548326
gaeta_ser_lanes8,bench_cycles,4638
gaeta_ser_lanes8,bench_out_bytes_per_kcycle,32000
gaeta_ser_lanes8,bench_small_out_bytes_per_kcycle,32000
gaeta_ser_lanes8,bench_window_end_ns,4491
gaeta_ser_lanes8,bench_window_start_ns,437
gaeta_ser_lanes8,cell_area_um2,11983.5
gaeta_ser_lanes8,core_area_um2,33846.8
gaeta_ser_lanes8,die_area_um2,34668.8
gaeta_ser_lanes8,excepted_endpoints,24966
gaeta_ser_lanes8,exceptions,20
gaeta_ser_lanes8,hold_slack_ns,0.008719
gaeta_ser_lanes8,max_delays_ns,8.409
gaeta_ser_lanes8,period_ns,0.909
gaeta_ser_lanes8,power_mw,89.8955
gaeta_ser_lanes8,setup_slack_ns,0.027247
gaeta_ser_lanes8,synth_cells,65909
gaeta_ser_lanes8,timed_endpoints,65112
gaeta_ser_lanes8,wire_length_um,610878
gaeta_ser_ring2,bench_cycles,4117
gaeta_ser_ring2,bench_out_bytes_per_kcycle,32000
gaeta_ser_ring2,bench_window_end_ns,4020
gaeta_ser_ring2,bench_window_start_ns,437
gaeta_ser_ring2,cell_area_um2,11105.4
gaeta_ser_ring2,core_area_um2,32202.3
gaeta_ser_ring2,die_area_um2,33004.2
gaeta_ser_ring2,excepted_endpoints,22980
gaeta_ser_ring2,exceptions,20
gaeta_ser_ring2,hold_slack_ns,0.010468
gaeta_ser_ring2,max_delays_ns,8.409
gaeta_ser_ring2,period_ns,0.909
gaeta_ser_ring2,power_mw,69.494
gaeta_ser_ring2,setup_slack_ns,0.036512
gaeta_ser_ring2,synth_cells,61029
gaeta_ser_ring2,timed_endpoints,60120
gaeta_ser_ring2,wire_length_um,517477
