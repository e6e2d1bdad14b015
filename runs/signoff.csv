name,figure,value
gaeta_ser,bench_cycles,4113
gaeta_ser,bench_flat_out_bytes_per_kcycle,32000
gaeta_ser,bench_large_out_bytes_per_kcycle,32000
gaeta_ser,bench_out_bytes_per_kcycle,32000
gaeta_ser,bench_window_end_ns,4020
gaeta_ser,bench_window_start_ns,437
gaeta_ser,cell_area_um2,11078.1
gaeta_ser,core_area_um2,32202.3
gaeta_ser,die_area_um2,33004.2
gaeta_ser,excepted_endpoints,23084
gaeta_ser,exceptions,20
gaeta_ser,hold_slack_ns,0.00715
gaeta_ser,max_delays_ns,8.409
gaeta_ser,period_ns,0.909
gaeta_ser,power_mw,88.8772
gaeta_ser,setup_slack_ns,0.036078
gaeta_ser,synth_cells,61090
gaeta_ser,timed_endpoints,60455
gaeta_ser,wire_length_um,533574
gaeta_ser_eco,bench_cycles,4113
gaeta_ser_eco,bench_flat_out_bytes_per_kcycle,32000
gaeta_ser_eco,bench_large_out_bytes_per_kcycle,32000
gaeta_ser_eco,bench_out_bytes_per_kcycle,32000
gaeta_ser_eco,bench_window_end_ns,4020
gaeta_ser_eco,bench_window_start_ns,437
gaeta_ser_eco,cell_area_um2,11078.1
gaeta_ser_eco,core_area_um2,32202.3
gaeta_ser_eco,die_area_um2,33004.2
gaeta_ser_eco,excepted_endpoints,23086
gaeta_ser_eco,exceptions,20
gaeta_ser_eco,hold_slack_ns,0.006315
gaeta_ser_eco,max_delays_ns,8.409
gaeta_ser_eco,period_ns,0.909
gaeta_ser_eco,power_mw,88.8788
gaeta_ser_eco,setup_slack_ns,0.036078
gaeta_ser_eco,synth_cells,60662
gaeta_ser_eco,timed_endpoints,60459
gaeta_ser_eco,wire_length_um,534179
gaeta_ser_fast,bench_cycles,4113
gaeta_ser_fast,bench_flat_out_bytes_per_kcycle,32000
gaeta_ser_fast,bench_large_out_bytes_per_kcycle,32000
gaeta_ser_fast,bench_out_bytes_per_kcycle,32000
gaeta_ser_fast,bench_window_end_ns,3714
gaeta_ser_fast,bench_window_start_ns,431
gaeta_ser_fast,cell_area_um2,11149.8
gaeta_ser_fast,core_area_um2,32202.3
gaeta_ser_fast,die_area_um2,33004.2
gaeta_ser_fast,excepted_endpoints,23084
gaeta_ser_fast,exceptions,20
gaeta_ser_fast,hold_slack_ns,0.006657
gaeta_ser_fast,max_delays_ns,8.333
gaeta_ser_fast,period_ns,0.833
gaeta_ser_fast,power_mw,94.5519
gaeta_ser_fast,setup_slack_ns,0.028529
gaeta_ser_fast,synth_cells,61632
gaeta_ser_fast,timed_endpoints,60458
gaeta_ser_fast,wire_length_um,542712
gaeta_ser_lanes8,bench_cycles,4634
gaeta_ser_lanes8,bench_flat_out_bytes_per_kcycle,32000
gaeta_ser_lanes8,bench_large_out_bytes_per_kcycle,32000
gaeta_ser_lanes8,bench_out_bytes_per_kcycle,32000
gaeta_ser_lanes8,bench_small_out_bytes_per_kcycle,32000
gaeta_ser_lanes8,bench_window_end_ns,4491
gaeta_ser_lanes8,bench_window_start_ns,437
gaeta_ser_lanes8,cell_area_um2,11975.6
gaeta_ser_lanes8,core_area_um2,33846.8
gaeta_ser_lanes8,die_area_um2,34668.8
gaeta_ser_lanes8,excepted_endpoints,25068
gaeta_ser_lanes8,exceptions,20
gaeta_ser_lanes8,hold_slack_ns,0.009271
gaeta_ser_lanes8,max_delays_ns,8.409
gaeta_ser_lanes8,period_ns,0.909
gaeta_ser_lanes8,power_mw,90.1601
gaeta_ser_lanes8,setup_slack_ns,0.014574
gaeta_ser_lanes8,synth_cells,65208
gaeta_ser_lanes8,timed_endpoints,65328
gaeta_ser_lanes8,wire_length_um,613337
gaeta_ser_ring2,bench_cycles,4113
gaeta_ser_ring2,bench_flat_out_bytes_per_kcycle,32000
gaeta_ser_ring2,bench_large_out_bytes_per_kcycle,32000
gaeta_ser_ring2,bench_out_bytes_per_kcycle,32000
gaeta_ser_ring2,bench_window_end_ns,4020
gaeta_ser_ring2,bench_window_start_ns,437
gaeta_ser_ring2,cell_area_um2,11140.4
gaeta_ser_ring2,core_area_um2,32202.3
gaeta_ser_ring2,die_area_um2,33004.2
gaeta_ser_ring2,excepted_endpoints,23084
gaeta_ser_ring2,exceptions,20
gaeta_ser_ring2,hold_slack_ns,0.00834
gaeta_ser_ring2,max_delays_ns,8.409
gaeta_ser_ring2,period_ns,0.909
gaeta_ser_ring2,power_mw,69.9951
gaeta_ser_ring2,setup_slack_ns,0.036213
gaeta_ser_ring2,synth_cells,61486
gaeta_ser_ring2,timed_endpoints,60338
gaeta_ser_ring2,wire_length_um,526706
