name,figure,value
listowel_tre,bench_iteration_cycles,2219
listowel_tre,bench_latency_cycles,6384
listowel_tre,bench_symbol_cycles,6373
listowel_tre,bench_virus_end_ns,230137
listowel_tre,bench_virus_start_ns,7767
listowel_tre,cell_area_um2,851335
listowel_tre,core_area_um2,3.55023e+06
listowel_tre,die_area_um2,3.834e+06
listowel_tre,excepted_endpoints,24302
listowel_tre,exceptions,19
listowel_tre,hold_slack_ns,0.040973
listowel_tre,max_delays_ns,8.33
listowel_tre,multicycles,3
listowel_tre,period_ns,8.33
listowel_tre,power_mw,72.2834
listowel_tre,setup_slack_ns,0.883643
listowel_tre,synth_cells,47812
listowel_tre,timed_endpoints,84296
listowel_tre,wire_length_um,2.83842e+06
listowel_tre-eco,bench_iteration_cycles,2219
listowel_tre-eco,bench_latency_cycles,6384
listowel_tre-eco,bench_symbol_cycles,6373
listowel_tre-eco,bench_virus_end_ns,230137
listowel_tre-eco,bench_virus_start_ns,7767
listowel_tre-eco,cell_area_um2,857179
listowel_tre-eco,core_area_um2,3.55023e+06
listowel_tre-eco,die_area_um2,3.834e+06
listowel_tre-eco,excepted_endpoints,24302
listowel_tre-eco,exceptions,19
listowel_tre-eco,hold_slack_ns,0.039337
listowel_tre-eco,max_delays_ns,8.33
listowel_tre-eco,multicycles,3
listowel_tre-eco,period_ns,8.33
listowel_tre-eco,power_mw,77.1407
listowel_tre-eco,setup_slack_ns,0.730399
listowel_tre-eco,synth_cells,47812
listowel_tre-eco,timed_endpoints,84306
listowel_tre-eco,wire_length_um,2.80912e+06
