name,figure,value
coquina_sfmt,bench_cycles,172849
coquina_sfmt,bench_full_load_from_ns,278301
coquina_sfmt,bench_full_load_to_ns,1.35056e+06
coquina_sfmt,bench_row_write_cycles,940
coquina_sfmt,cell_area_um2,981696
coquina_sfmt,core_area_um2,5.80608e+06
coquina_sfmt,die_area_um2,5.91359e+06
coquina_sfmt,excepted_endpoints,106
coquina_sfmt,exceptions,12
coquina_sfmt,hold_slack_ns,0.06007
coquina_sfmt,max_delays_ns,12.8
coquina_sfmt,period_ns,9.615
coquina_sfmt,power_mw,20.2409
coquina_sfmt,setup_slack_ns,0.670059
coquina_sfmt,synth_cells,30045
coquina_sfmt,timed_endpoints,52261
coquina_sfmt,wire_length_um,3.39085e+06
