name,figure,value
ubr,bench_symbol_cycles,240
ubr,bench_traffic_end_ns,481998
ubr,bench_traffic_start_ns,222170
ubr,bench_update_cycles,279
ubr,cell_area_um2,1.93596e+06
ubr,core_area_um2,4.81697e+06
ubr,die_area_um2,4.84632e+06
ubr,excepted_endpoints,1354
ubr,exceptions,8
ubr,hold_slack_ns,0.01948
ubr,max_delays_ns,8.51
ubr,period_ns,8.51
ubr,power_mw,102.595
ubr,setup_slack_ns,0.347453
ubr,synth_cells,118199
ubr,timed_endpoints,54225
ubr,wire_length_um,5.69436e+06
ubr_eco,bench_symbol_cycles,240
ubr_eco,bench_traffic_end_ns,481998
ubr_eco,bench_traffic_start_ns,222170
ubr_eco,bench_update_cycles,279
ubr_eco,cell_area_um2,1.94094e+06
ubr_eco,core_area_um2,4.81697e+06
ubr_eco,die_area_um2,4.84632e+06
ubr_eco,excepted_endpoints,1354
ubr_eco,exceptions,8
ubr_eco,hold_slack_ns,0.060979
ubr_eco,max_delays_ns,8.51
ubr_eco,period_ns,8.51
ubr_eco,power_mw,102.68
ubr_eco,setup_slack_ns,0.347318
ubr_eco,synth_cells,118199
ubr_eco,timed_endpoints,54225
ubr_eco,wire_length_um,5.69939e+06
