name,figure,value
ubr,bench_symbol_cycles,240
ubr,bench_traffic_end_ns,481998
ubr,bench_traffic_start_ns,222170
ubr,bench_update_cycles,279
ubr,cell_area_um2,1.75517e+06
ubr,core_area_um2,4.4867e+06
ubr,die_area_um2,4.51503e+06
ubr,excepted_endpoints,1382
ubr,exceptions,8
ubr,hold_slack_ns,0.040194
ubr,max_delays_ns,8.51
ubr,period_ns,8.51
ubr,power_mw,61.8583
ubr,setup_slack_ns,0.830542
ubr,synth_cells,99050
ubr,timed_endpoints,51777
ubr,wire_length_um,5.23519e+06
ubr_eco,bench_symbol_cycles,240
ubr_eco,bench_traffic_end_ns,481998
ubr_eco,bench_traffic_start_ns,222170
ubr_eco,bench_update_cycles,279
ubr_eco,cell_area_um2,1.75825e+06
ubr_eco,core_area_um2,4.4867e+06
ubr_eco,die_area_um2,4.51503e+06
ubr_eco,excepted_endpoints,1382
ubr_eco,exceptions,8
ubr_eco,hold_slack_ns,0.05558
ubr_eco,max_delays_ns,8.51
ubr_eco,period_ns,8.51
ubr_eco,power_mw,61.9056
ubr_eco,setup_slack_ns,0.830543
ubr_eco,synth_cells,99050
ubr_eco,timed_endpoints,51777
ubr_eco,wire_length_um,5.23769e+06
ubr_eco_metal,bench_symbol_cycles,240
ubr_eco_metal,bench_traffic_end_ns,481998
ubr_eco_metal,bench_traffic_start_ns,222170
ubr_eco_metal,bench_update_cycles,279
ubr_eco_metal,cell_area_um2,1.75825e+06
ubr_eco_metal,core_area_um2,4.4867e+06
ubr_eco_metal,die_area_um2,4.51503e+06
ubr_eco_metal,excepted_endpoints,1446
ubr_eco_metal,exceptions,8
ubr_eco_metal,hold_slack_ns,0.053757
ubr_eco_metal,max_delays_ns,8.51
ubr_eco_metal,period_ns,8.51
ubr_eco_metal,power_mw,61.9286
ubr_eco_metal,setup_slack_ns,0.830543
ubr_eco_metal,synth_cells,100693
ubr_eco_metal,timed_endpoints,51777
ubr_eco_metal,wire_length_um,5.2654e+06
ubr_metal,bench_symbol_cycles,240
ubr_metal,bench_traffic_end_ns,481998
ubr_metal,bench_traffic_start_ns,222170
ubr_metal,bench_update_cycles,279
ubr_metal,cell_area_um2,1.75517e+06
ubr_metal,core_area_um2,4.4867e+06
ubr_metal,die_area_um2,4.51503e+06
ubr_metal,excepted_endpoints,1446
ubr_metal,exceptions,8
ubr_metal,hold_slack_ns,0.040194
ubr_metal,max_delays_ns,8.51
ubr_metal,period_ns,8.51
ubr_metal,power_mw,61.8792
ubr_metal,setup_slack_ns,0.830544
ubr_metal,synth_cells,100693
ubr_metal,timed_endpoints,51777
ubr_metal,wire_length_um,5.26287e+06
