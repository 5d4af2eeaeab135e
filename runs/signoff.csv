name,figure,value
coquina_sfmt,bench_cycles,172849
coquina_sfmt,bench_full_load_from_ns,278301
coquina_sfmt,bench_full_load_to_ns,1.35056e+06
coquina_sfmt,bench_row_write_cycles,940
coquina_sfmt,cell_area_um2,973104
coquina_sfmt,core_area_um2,5.80608e+06
coquina_sfmt,die_area_um2,5.91359e+06
coquina_sfmt,excepted_endpoints,110
coquina_sfmt,exceptions,12
coquina_sfmt,hold_slack_ns,0.036237
coquina_sfmt,max_delays_ns,12.8
coquina_sfmt,period_ns,9.615
coquina_sfmt,power_mw,20.3416
coquina_sfmt,setup_slack_ns,1.36865
coquina_sfmt,synth_cells,30074
coquina_sfmt,timed_endpoints,52265
coquina_sfmt,wire_length_um,3.27088e+06
coquina_sfmt_120,bench_cycles,172855
coquina_sfmt_120,bench_full_load_from_ns,241108
coquina_sfmt_120,bench_full_load_to_ns,1.17056e+06
coquina_sfmt_120,bench_row_write_cycles,940
coquina_sfmt_120,cell_area_um2,974362
coquina_sfmt_120,core_area_um2,5.80608e+06
coquina_sfmt_120,die_area_um2,5.91359e+06
coquina_sfmt_120,excepted_endpoints,110
coquina_sfmt_120,exceptions,12
coquina_sfmt_120,hold_slack_ns,0.043639
coquina_sfmt_120,max_delays_ns,11.6
coquina_sfmt_120,period_ns,8.333
coquina_sfmt_120,power_mw,19.6237
coquina_sfmt_120,setup_slack_ns,0.241554
coquina_sfmt_120,synth_cells,31037
coquina_sfmt_120,timed_endpoints,52375
coquina_sfmt_120,wire_length_um,3.29385e+06
coquina_sfmt_compact,bench_cycles,172855
coquina_sfmt_compact,bench_full_load_from_ns,241108
coquina_sfmt_compact,bench_full_load_to_ns,1.17056e+06
coquina_sfmt_compact,bench_row_write_cycles,940
coquina_sfmt_compact,cell_area_um2,964985
coquina_sfmt_compact,core_area_um2,4.633e+06
coquina_sfmt_compact,die_area_um2,4.72959e+06
coquina_sfmt_compact,excepted_endpoints,112
coquina_sfmt_compact,exceptions,12
coquina_sfmt_compact,hold_slack_ns,0.040314
coquina_sfmt_compact,max_delays_ns,11.6
coquina_sfmt_compact,period_ns,8.333
coquina_sfmt_compact,power_mw,19.5029
coquina_sfmt_compact,setup_slack_ns,0.144684
coquina_sfmt_compact,synth_cells,30990
coquina_sfmt_compact,timed_endpoints,52444
coquina_sfmt_compact,wire_length_um,3.67908e+06
coquina_sfmt_eco,bench_cycles,172849
coquina_sfmt_eco,bench_full_load_from_ns,278301
coquina_sfmt_eco,bench_full_load_to_ns,1.35056e+06
coquina_sfmt_eco,bench_row_write_cycles,940
coquina_sfmt_eco,cell_area_um2,973104
coquina_sfmt_eco,core_area_um2,5.80608e+06
coquina_sfmt_eco,die_area_um2,5.91359e+06
coquina_sfmt_eco,excepted_endpoints,110
coquina_sfmt_eco,exceptions,12
coquina_sfmt_eco,hold_slack_ns,0.036231
coquina_sfmt_eco,max_delays_ns,12.8
coquina_sfmt_eco,period_ns,9.615
coquina_sfmt_eco,power_mw,20.4482
coquina_sfmt_eco,setup_slack_ns,0.943909
coquina_sfmt_eco,synth_cells,30089
coquina_sfmt_eco,timed_endpoints,52355
coquina_sfmt_eco,wire_length_um,3.30146e+06
