name,figure,value
listowel_tre,bench_iteration_cycles,2219
listowel_tre,bench_latency_cycles,6384
listowel_tre,bench_symbol_cycles,6373
listowel_tre,bench_virus_end_ns,230137
listowel_tre,bench_virus_start_ns,7767
listowel_tre,cell_area_um2,860274
listowel_tre,core_area_um2,3.55023e+06
listowel_tre,die_area_um2,3.834e+06
listowel_tre,excepted_endpoints,24258
listowel_tre,exceptions,19
listowel_tre,hold_slack_ns,0.061872
listowel_tre,max_delays_ns,8.33
listowel_tre,multicycles,3
listowel_tre,period_ns,8.33
listowel_tre,power_mw,71.9299
listowel_tre,setup_slack_ns,1.25957
listowel_tre,synth_cells,48046
listowel_tre,timed_endpoints,84296
listowel_tre,wire_length_um,2.85733e+06
listowel_tre_140,bench_iteration_cycles,2219
listowel_tre_140,bench_latency_cycles,6384
listowel_tre_140,bench_symbol_cycles,6373
listowel_tre_140,bench_virus_end_ns,197317
listowel_tre_140,bench_virus_start_ns,6715
listowel_tre_140,cell_area_um2,860274
listowel_tre_140,core_area_um2,3.55023e+06
listowel_tre_140,die_area_um2,3.834e+06
listowel_tre_140,excepted_endpoints,24258
listowel_tre_140,exceptions,19
listowel_tre_140,hold_slack_ns,0.061872
listowel_tre_140,max_delays_ns,7.14
listowel_tre_140,multicycles,3
listowel_tre_140,period_ns,7.14
listowel_tre_140,power_mw,83.891
listowel_tre_140,setup_slack_ns,0.069575
listowel_tre_140,synth_cells,48046
listowel_tre_140,timed_endpoints,84296
listowel_tre_140,wire_length_um,2.85733e+06
listowel_tre_6lane,bench_iteration_cycles,2964
listowel_tre_6lane,bench_latency_cycles,5656
listowel_tre_6lane,bench_symbol_cycles,5648
listowel_tre_6lane,bench_virus_end_ns,304607
listowel_tre_6lane,bench_virus_start_ns,7767
listowel_tre_6lane,cell_area_um2,759383
listowel_tre_6lane,core_area_um2,3.21763e+06
listowel_tre_6lane,die_area_um2,3.4866e+06
listowel_tre_6lane,excepted_endpoints,22146
listowel_tre_6lane,exceptions,19
listowel_tre_6lane,hold_slack_ns,0.012566
listowel_tre_6lane,max_delays_ns,8.33
listowel_tre_6lane,multicycles,3
listowel_tre_6lane,period_ns,8.33
listowel_tre_6lane,power_mw,57.7137
listowel_tre_6lane,setup_slack_ns,1.12264
listowel_tre_6lane,synth_cells,41076
listowel_tre_6lane,timed_endpoints,76714
listowel_tre_6lane,wire_length_um,2.41289e+06
listowel_tre_6lane-eco,bench_iteration_cycles,2964
listowel_tre_6lane-eco,bench_latency_cycles,5656
listowel_tre_6lane-eco,bench_symbol_cycles,5648
listowel_tre_6lane-eco,bench_virus_end_ns,205780
listowel_tre_6lane-eco,bench_virus_start_ns,7767
listowel_tre_6lane-eco,cell_area_um2,759383
listowel_tre_6lane-eco,core_area_um2,3.21763e+06
listowel_tre_6lane-eco,die_area_um2,3.4866e+06
listowel_tre_6lane-eco,excepted_endpoints,22146
listowel_tre_6lane-eco,exceptions,19
listowel_tre_6lane-eco,hold_slack_ns,0.012566
listowel_tre_6lane-eco,max_delays_ns,8.33
listowel_tre_6lane-eco,multicycles,3
listowel_tre_6lane-eco,period_ns,8.33
listowel_tre_6lane-eco,power_mw,57.8871
listowel_tre_6lane-eco,setup_slack_ns,1.12276
listowel_tre_6lane-eco,synth_cells,41094
listowel_tre_6lane-eco,timed_endpoints,76714
listowel_tre_6lane-eco,wire_length_um,2.4151e+06
