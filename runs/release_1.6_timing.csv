# Timing figures of release 1.6 (run r40, make signoff of commit fca923e),
# written by scripts/timing_figures.py write from the sign-off reports.
configuration,figure,value_ns
listowel_tre,clock_arrival_clk_core_capture_fast_1p32V_m40C_ns,0.68559173502455
listowel_tre,clock_arrival_clk_core_capture_slow_1p08V_125C_ns,1.46425983797054
listowel_tre,clock_arrival_clk_core_capture_typ_1p20V_25C_ns,0.9753191198036006
listowel_tre,clock_arrival_clk_core_func_fast_1p32V_m40C_ns,0.6861343955570292
listowel_tre,clock_arrival_clk_core_func_slow_1p08V_125C_ns,1.465366297082228
listowel_tre,clock_arrival_clk_core_func_typ_1p20V_25C_ns,0.9761197897877985
listowel_tre,clock_arrival_clk_core_mbist_fast_1p32V_m40C_ns,0.6861343955570292
listowel_tre,clock_arrival_clk_core_mbist_slow_1p08V_125C_ns,1.465366297082228
listowel_tre,clock_arrival_clk_core_mbist_typ_1p20V_25C_ns,0.9761197897877985
listowel_tre,clock_arrival_clk_core_shift_fast_1p32V_m40C_ns,0.6855917355155483
listowel_tre,clock_arrival_clk_core_shift_slow_1p08V_125C_ns,1.4642598386252046
listowel_tre,clock_arrival_clk_core_shift_typ_1p20V_25C_ns,0.9753191188216039
listowel_tre,clock_arrival_tck_func_fast_1p32V_m40C_ns,0.354490358974359
listowel_tre,clock_arrival_tck_func_slow_1p08V_125C_ns,0.8866237564102564
listowel_tre,clock_arrival_tck_func_typ_1p20V_25C_ns,0.5479712307692308
listowel_tre,clock_arrival_tck_mbist_fast_1p32V_m40C_ns,0.354490358974359
listowel_tre,clock_arrival_tck_mbist_slow_1p08V_125C_ns,0.8866237564102564
listowel_tre,clock_arrival_tck_mbist_typ_1p20V_25C_ns,0.5479712307692308
listowel_tre,clock_latency_ns,1.465366297082228
listowel_tre,clock_skew_ns,0.502534
listowel_tre,hold_slack_capture_fast_1p32V_m40C_ns,0.066189
listowel_tre,hold_slack_capture_slow_1p08V_125C_ns,0.328407
listowel_tre,hold_slack_capture_typ_1p20V_25C_ns,0.181678
listowel_tre,hold_slack_func_fast_1p32V_m40C_ns,0.066189
listowel_tre,hold_slack_func_slow_1p08V_125C_ns,0.328407
listowel_tre,hold_slack_func_typ_1p20V_25C_ns,0.181678
listowel_tre,hold_slack_mbist_fast_1p32V_m40C_ns,0.066189
listowel_tre,hold_slack_mbist_slow_1p08V_125C_ns,0.328407
listowel_tre,hold_slack_mbist_typ_1p20V_25C_ns,0.181678
listowel_tre,hold_slack_ns,0.066189
listowel_tre,hold_slack_shift_fast_1p32V_m40C_ns,0.066189
listowel_tre,hold_slack_shift_slow_1p08V_125C_ns,0.328407
listowel_tre,hold_slack_shift_typ_1p20V_25C_ns,0.18167
listowel_tre,port_skew_ns,0.2724778386252047
listowel_tre,setup_slack_capture_fast_1p32V_m40C_ns,2.933713
listowel_tre,setup_slack_capture_slow_1p08V_125C_ns,1.322671
listowel_tre,setup_slack_capture_typ_1p20V_25C_ns,2.362942
listowel_tre,setup_slack_func_fast_1p32V_m40C_ns,3.263368
listowel_tre,setup_slack_func_slow_1p08V_125C_ns,1.322671
listowel_tre,setup_slack_func_typ_1p20V_25C_ns,2.990857
listowel_tre,setup_slack_mbist_fast_1p32V_m40C_ns,3.263368
listowel_tre,setup_slack_mbist_slow_1p08V_125C_ns,1.322671
listowel_tre,setup_slack_mbist_typ_1p20V_25C_ns,2.990857
listowel_tre,setup_slack_ns,1.07838
listowel_tre,setup_slack_shift_fast_1p32V_m40C_ns,2.618604
listowel_tre,setup_slack_shift_slow_1p08V_125C_ns,1.07838
listowel_tre,setup_slack_shift_typ_1p20V_25C_ns,2.0638
listowel_tre_140,clock_arrival_clk_core_capture_fast_1p32V_m40C_ns,0.6855917353518821
listowel_tre_140,clock_arrival_clk_core_capture_slow_1p08V_125C_ns,1.4642598381342062
listowel_tre_140,clock_arrival_clk_core_capture_typ_1p20V_25C_ns,0.9753191196399346
listowel_tre_140,clock_arrival_clk_core_func_fast_1p32V_m40C_ns,0.6861343955570292
listowel_tre_140,clock_arrival_clk_core_func_slow_1p08V_125C_ns,1.465366297082228
listowel_tre_140,clock_arrival_clk_core_func_typ_1p20V_25C_ns,0.9761197897877985
listowel_tre_140,clock_arrival_clk_core_mbist_fast_1p32V_m40C_ns,0.6861343955570292
listowel_tre_140,clock_arrival_clk_core_mbist_slow_1p08V_125C_ns,1.465366297082228
listowel_tre_140,clock_arrival_clk_core_mbist_typ_1p20V_25C_ns,0.9761197897877985
listowel_tre_140,clock_arrival_clk_core_shift_fast_1p32V_m40C_ns,0.6855917355155483
listowel_tre_140,clock_arrival_clk_core_shift_slow_1p08V_125C_ns,1.4642598386252046
listowel_tre_140,clock_arrival_clk_core_shift_typ_1p20V_25C_ns,0.9753191188216039
listowel_tre_140,clock_arrival_tck_func_fast_1p32V_m40C_ns,0.354490358974359
listowel_tre_140,clock_arrival_tck_func_slow_1p08V_125C_ns,0.8866237564102564
listowel_tre_140,clock_arrival_tck_func_typ_1p20V_25C_ns,0.5479712307692308
listowel_tre_140,clock_arrival_tck_mbist_fast_1p32V_m40C_ns,0.354490358974359
listowel_tre_140,clock_arrival_tck_mbist_slow_1p08V_125C_ns,0.8866237564102564
listowel_tre_140,clock_arrival_tck_mbist_typ_1p20V_25C_ns,0.5479712307692308
listowel_tre_140,clock_latency_ns,1.465366297082228
listowel_tre_140,clock_skew_ns,0.502534
listowel_tre_140,hold_slack_capture_fast_1p32V_m40C_ns,0.066189
listowel_tre_140,hold_slack_capture_slow_1p08V_125C_ns,0.328407
listowel_tre_140,hold_slack_capture_typ_1p20V_25C_ns,0.181678
listowel_tre_140,hold_slack_func_fast_1p32V_m40C_ns,0.066189
listowel_tre_140,hold_slack_func_slow_1p08V_125C_ns,0.328407
listowel_tre_140,hold_slack_func_typ_1p20V_25C_ns,0.181678
listowel_tre_140,hold_slack_mbist_fast_1p32V_m40C_ns,0.066189
listowel_tre_140,hold_slack_mbist_slow_1p08V_125C_ns,0.328407
listowel_tre_140,hold_slack_mbist_typ_1p20V_25C_ns,0.181678
listowel_tre_140,hold_slack_ns,0.066189
listowel_tre_140,hold_slack_shift_fast_1p32V_m40C_ns,0.066189
listowel_tre_140,hold_slack_shift_slow_1p08V_125C_ns,0.328407
listowel_tre_140,hold_slack_shift_typ_1p20V_25C_ns,0.18167
listowel_tre_140,port_skew_ns,0.2724778386252047
listowel_tre_140,setup_slack_capture_fast_1p32V_m40C_ns,2.313893
listowel_tre_140,setup_slack_capture_slow_1p08V_125C_ns,0.13267
listowel_tre_140,setup_slack_capture_typ_1p20V_25C_ns,1.767943
listowel_tre_140,setup_slack_func_fast_1p32V_m40C_ns,2.314476
listowel_tre_140,setup_slack_func_slow_1p08V_125C_ns,0.13267
listowel_tre_140,setup_slack_func_typ_1p20V_25C_ns,1.814691
listowel_tre_140,setup_slack_mbist_fast_1p32V_m40C_ns,2.314476
listowel_tre_140,setup_slack_mbist_slow_1p08V_125C_ns,0.13267
listowel_tre_140,setup_slack_mbist_typ_1p20V_25C_ns,1.814691
listowel_tre_140,setup_slack_ns,0.13267
listowel_tre_140,setup_slack_shift_fast_1p32V_m40C_ns,2.618604
listowel_tre_140,setup_slack_shift_slow_1p08V_125C_ns,1.07838
listowel_tre_140,setup_slack_shift_typ_1p20V_25C_ns,2.0638
listowel_tre_6lane,clock_arrival_clk_core_capture_fast_1p32V_m40C_ns,0.6282803188172043
listowel_tre_6lane,clock_arrival_clk_core_capture_slow_1p08V_125C_ns,1.3783363772401434
listowel_tre_6lane,clock_arrival_clk_core_capture_typ_1p20V_25C_ns,0.9052202405017921
listowel_tre_6lane,clock_arrival_clk_core_func_fast_1p32V_m40C_ns,0.6287344166061046
listowel_tre_6lane,clock_arrival_clk_core_func_slow_1p08V_125C_ns,1.3793022728924418
listowel_tre_6lane,clock_arrival_clk_core_func_typ_1p20V_25C_ns,0.9059146357194767
listowel_tre_6lane,clock_arrival_clk_core_mbist_fast_1p32V_m40C_ns,0.6287344166061046
listowel_tre_6lane,clock_arrival_clk_core_mbist_slow_1p08V_125C_ns,1.3793022728924418
listowel_tre_6lane,clock_arrival_clk_core_mbist_typ_1p20V_25C_ns,0.9059146357194767
listowel_tre_6lane,clock_arrival_clk_core_shift_fast_1p32V_m40C_ns,0.6282803182795699
listowel_tre_6lane,clock_arrival_clk_core_shift_slow_1p08V_125C_ns,1.3783363775985662
listowel_tre_6lane,clock_arrival_clk_core_shift_typ_1p20V_25C_ns,0.9052202413978495
listowel_tre_6lane,clock_arrival_tck_func_fast_1p32V_m40C_ns,0.32998927631578945
listowel_tre_6lane,clock_arrival_tck_func_slow_1p08V_125C_ns,0.8300758289473684
listowel_tre_6lane,clock_arrival_tck_func_typ_1p20V_25C_ns,0.5117278815789473
listowel_tre_6lane,clock_arrival_tck_mbist_fast_1p32V_m40C_ns,0.32998927631578945
listowel_tre_6lane,clock_arrival_tck_mbist_slow_1p08V_125C_ns,0.8300758289473684
listowel_tre_6lane,clock_arrival_tck_mbist_typ_1p20V_25C_ns,0.5117278815789473
listowel_tre_6lane,clock_latency_ns,1.3793022728924418
listowel_tre_6lane,clock_skew_ns,0.38293200000000005
listowel_tre_6lane,hold_slack_capture_fast_1p32V_m40C_ns,0.082067
listowel_tre_6lane,hold_slack_capture_slow_1p08V_125C_ns,0.300923
listowel_tre_6lane,hold_slack_capture_typ_1p20V_25C_ns,0.169776
listowel_tre_6lane,hold_slack_func_fast_1p32V_m40C_ns,0.082067
listowel_tre_6lane,hold_slack_func_slow_1p08V_125C_ns,0.300923
listowel_tre_6lane,hold_slack_func_typ_1p20V_25C_ns,0.169776
listowel_tre_6lane,hold_slack_mbist_fast_1p32V_m40C_ns,0.082067
listowel_tre_6lane,hold_slack_mbist_slow_1p08V_125C_ns,0.300923
listowel_tre_6lane,hold_slack_mbist_typ_1p20V_25C_ns,0.169776
listowel_tre_6lane,hold_slack_ns,0.082056
listowel_tre_6lane,hold_slack_shift_fast_1p32V_m40C_ns,0.082056
listowel_tre_6lane,hold_slack_shift_slow_1p08V_125C_ns,0.300923
listowel_tre_6lane,hold_slack_shift_typ_1p20V_25C_ns,0.169773
listowel_tre_6lane,port_skew_ns,0.21383837759856617
listowel_tre_6lane,setup_slack_capture_fast_1p32V_m40C_ns,2.878862
listowel_tre_6lane,setup_slack_capture_slow_1p08V_125C_ns,0.774341
listowel_tre_6lane,setup_slack_capture_typ_1p20V_25C_ns,2.304998
listowel_tre_6lane,setup_slack_func_fast_1p32V_m40C_ns,3.194437
listowel_tre_6lane,setup_slack_func_slow_1p08V_125C_ns,0.774341
listowel_tre_6lane,setup_slack_func_typ_1p20V_25C_ns,2.379797
listowel_tre_6lane,setup_slack_mbist_fast_1p32V_m40C_ns,3.194437
listowel_tre_6lane,setup_slack_mbist_slow_1p08V_125C_ns,0.774341
listowel_tre_6lane,setup_slack_mbist_typ_1p20V_25C_ns,2.379797
listowel_tre_6lane,setup_slack_ns,0.774341
listowel_tre_6lane,setup_slack_shift_fast_1p32V_m40C_ns,2.725233
listowel_tre_6lane,setup_slack_shift_slow_1p08V_125C_ns,1.159831
listowel_tre_6lane,setup_slack_shift_typ_1p20V_25C_ns,2.166157
listowel_tre_6lane-eco,clock_arrival_clk_core_capture_fast_1p32V_m40C_ns,0.6283145100358423
listowel_tre_6lane-eco,clock_arrival_clk_core_capture_slow_1p08V_125C_ns,1.378411555376344
listowel_tre_6lane-eco,clock_arrival_clk_core_capture_typ_1p20V_25C_ns,0.9052678200716846
listowel_tre_6lane-eco,clock_arrival_clk_core_func_fast_1p32V_m40C_ns,0.6287686711482559
listowel_tre_6lane-eco,clock_arrival_clk_core_func_slow_1p08V_125C_ns,1.3793771751453487
listowel_tre_6lane-eco,clock_arrival_clk_core_func_typ_1p20V_25C_ns,0.9059621269985465
listowel_tre_6lane-eco,clock_arrival_clk_core_mbist_fast_1p32V_m40C_ns,0.6287686711482559
listowel_tre_6lane-eco,clock_arrival_clk_core_mbist_slow_1p08V_125C_ns,1.3793771751453487
listowel_tre_6lane-eco,clock_arrival_clk_core_mbist_typ_1p20V_25C_ns,0.9059621269985465
listowel_tre_6lane-eco,clock_arrival_clk_core_shift_fast_1p32V_m40C_ns,0.6283145091397849
listowel_tre_6lane-eco,clock_arrival_clk_core_shift_slow_1p08V_125C_ns,1.3784115544802868
listowel_tre_6lane-eco,clock_arrival_clk_core_shift_typ_1p20V_25C_ns,0.9052678218637993
listowel_tre_6lane-eco,clock_arrival_tck_func_fast_1p32V_m40C_ns,0.3300190657894737
listowel_tre_6lane-eco,clock_arrival_tck_func_slow_1p08V_125C_ns,0.830171052631579
listowel_tre_6lane-eco,clock_arrival_tck_func_typ_1p20V_25C_ns,0.5117817763157895
listowel_tre_6lane-eco,clock_arrival_tck_mbist_fast_1p32V_m40C_ns,0.3300190657894737
listowel_tre_6lane-eco,clock_arrival_tck_mbist_slow_1p08V_125C_ns,0.830171052631579
listowel_tre_6lane-eco,clock_arrival_tck_mbist_typ_1p20V_25C_ns,0.5117817763157895
listowel_tre_6lane-eco,clock_latency_ns,1.3793771751453487
listowel_tre_6lane-eco,clock_skew_ns,0.38305100000000003
listowel_tre_6lane-eco,hold_slack_capture_fast_1p32V_m40C_ns,0.082067
listowel_tre_6lane-eco,hold_slack_capture_slow_1p08V_125C_ns,0.300923
listowel_tre_6lane-eco,hold_slack_capture_typ_1p20V_25C_ns,0.169776
listowel_tre_6lane-eco,hold_slack_func_fast_1p32V_m40C_ns,0.082067
listowel_tre_6lane-eco,hold_slack_func_slow_1p08V_125C_ns,0.300923
listowel_tre_6lane-eco,hold_slack_func_typ_1p20V_25C_ns,0.169776
listowel_tre_6lane-eco,hold_slack_mbist_fast_1p32V_m40C_ns,0.082067
listowel_tre_6lane-eco,hold_slack_mbist_slow_1p08V_125C_ns,0.300923
listowel_tre_6lane-eco,hold_slack_mbist_typ_1p20V_25C_ns,0.169776
listowel_tre_6lane-eco,hold_slack_ns,0.082056
listowel_tre_6lane-eco,hold_slack_shift_fast_1p32V_m40C_ns,0.082056
listowel_tre_6lane-eco,hold_slack_shift_slow_1p08V_125C_ns,0.300923
listowel_tre_6lane-eco,hold_slack_shift_typ_1p20V_25C_ns,0.169773
listowel_tre_6lane-eco,port_skew_ns,0.21391355448028682
listowel_tre_6lane-eco,setup_slack_capture_fast_1p32V_m40C_ns,2.879446
listowel_tre_6lane-eco,setup_slack_capture_slow_1p08V_125C_ns,0.774159
listowel_tre_6lane-eco,setup_slack_capture_typ_1p20V_25C_ns,2.306039
listowel_tre_6lane-eco,setup_slack_func_fast_1p32V_m40C_ns,3.194437
listowel_tre_6lane-eco,setup_slack_func_slow_1p08V_125C_ns,0.774159
listowel_tre_6lane-eco,setup_slack_func_typ_1p20V_25C_ns,2.379752
listowel_tre_6lane-eco,setup_slack_mbist_fast_1p32V_m40C_ns,3.194437
listowel_tre_6lane-eco,setup_slack_mbist_slow_1p08V_125C_ns,0.774159
listowel_tre_6lane-eco,setup_slack_mbist_typ_1p20V_25C_ns,2.379752
listowel_tre_6lane-eco,setup_slack_ns,0.774159
listowel_tre_6lane-eco,setup_slack_shift_fast_1p32V_m40C_ns,2.72521
listowel_tre_6lane-eco,setup_slack_shift_slow_1p08V_125C_ns,1.159753
listowel_tre_6lane-eco,setup_slack_shift_typ_1p20V_25C_ns,2.166107
