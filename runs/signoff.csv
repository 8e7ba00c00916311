name,figure,value
ubr,bench_symbol_cycles,240
ubr,bench_traffic_end_ns,481998
ubr,bench_traffic_start_ns,222170
ubr,bench_update_cycles,279
ubr,cell_area_um2,1.71732e+06
ubr,core_area_um2,4.4867e+06
ubr,die_area_um2,4.51503e+06
ubr,excepted_endpoints,1358
ubr,exceptions,8
ubr,hold_slack_ns,0.037549
ubr,max_delays_ns,8.51
ubr,period_ns,8.51
ubr,power_mw,60.0005
ubr,setup_slack_ns,0.954956
ubr,synth_cells,99178
ubr,timed_endpoints,51431
ubr,wire_length_um,5.17005e+06
ubr_eco,bench_symbol_cycles,240
ubr_eco,bench_traffic_end_ns,481998
ubr_eco,bench_traffic_start_ns,222170
ubr_eco,bench_update_cycles,279
ubr_eco,cell_area_um2,1.71998e+06
ubr_eco,core_area_um2,4.4867e+06
ubr_eco,die_area_um2,4.51503e+06
ubr_eco,excepted_endpoints,1358
ubr_eco,exceptions,8
ubr_eco,hold_slack_ns,0.063762
ubr_eco,max_delays_ns,8.51
ubr_eco,period_ns,8.51
ubr_eco,power_mw,60.0173
ubr_eco,setup_slack_ns,0.954376
ubr_eco,synth_cells,99178
ubr_eco,timed_endpoints,51431
ubr_eco,wire_length_um,5.17308e+06
