name,figure,value
kasos_efc,all_levels_cells,36947
kasos_efc,bench_frame_cycles,64
kasos_efc,bench_max_frame_cycles,64
kasos_efc,bench_max_queue_latency_cycles,10
kasos_efc,bench_max_workload_from_ns,43108
kasos_efc,bench_max_workload_to_ns,155792
kasos_efc,bench_min_frame_cycles,64
kasos_efc,bench_min_queue_latency_cycles,10
kasos_efc,bench_min_workload_from_ns,43108
kasos_efc,bench_min_workload_to_ns,155792
kasos_efc,bench_queue_latency_cycles,10
kasos_efc,bench_workload_from_ns,43108
kasos_efc,bench_workload_to_ns,155792
kasos_efc,branches_percent,98.263
kasos_efc,cell_area_um2,889210
kasos_efc,cell_power_mw,19.6194
kasos_efc,clock_arrival_clk_bc_func_fast_1p32V_m40C_ns,1.14533
kasos_efc,clock_arrival_clk_bc_func_slow_1p08V_125C_ns,2.75107
kasos_efc,clock_arrival_clk_bc_func_typ_1p20V_25C_ns,1.72141
kasos_efc,clock_arrival_clk_core_capture_fast_1p32V_m40C_ns,1.22139
kasos_efc,clock_arrival_clk_core_capture_slow_1p08V_125C_ns,2.94868
kasos_efc,clock_arrival_clk_core_capture_typ_1p20V_25C_ns,1.85738
kasos_efc,clock_arrival_clk_core_func_fast_1p32V_m40C_ns,1.22139
kasos_efc,clock_arrival_clk_core_func_slow_1p08V_125C_ns,2.94864
kasos_efc,clock_arrival_clk_core_func_typ_1p20V_25C_ns,1.85738
kasos_efc,clock_arrival_clk_core_shift_fast_1p32V_m40C_ns,0.290292
kasos_efc,clock_arrival_clk_core_shift_slow_1p08V_125C_ns,0.676596
kasos_efc,clock_arrival_clk_core_shift_typ_1p20V_25C_ns,0.434744
kasos_efc,clock_arrival_rx_clk_capture_fast_1p32V_m40C_ns,1.08425
kasos_efc,clock_arrival_rx_clk_capture_slow_1p08V_125C_ns,2.65024
kasos_efc,clock_arrival_rx_clk_capture_typ_1p20V_25C_ns,1.66207
kasos_efc,clock_arrival_rx_clk_func_fast_1p32V_m40C_ns,1.08427
kasos_efc,clock_arrival_rx_clk_func_slow_1p08V_125C_ns,2.65024
kasos_efc,clock_arrival_rx_clk_func_typ_1p20V_25C_ns,1.66207
kasos_efc,clock_arrival_rx_clk_shift_fast_1p32V_m40C_ns,0.166833
kasos_efc,clock_arrival_rx_clk_shift_slow_1p08V_125C_ns,0.404811
kasos_efc,clock_arrival_rx_clk_shift_typ_1p20V_25C_ns,0.25873
kasos_efc,clock_arrival_scan_clk_capture_fast_1p32V_m40C_ns,1.31947
kasos_efc,clock_arrival_scan_clk_capture_slow_1p08V_125C_ns,3.21327
kasos_efc,clock_arrival_scan_clk_capture_typ_1p20V_25C_ns,2.00195
kasos_efc,clock_arrival_scan_clk_shift_fast_1p32V_m40C_ns,1.43045
kasos_efc,clock_arrival_scan_clk_shift_slow_1p08V_125C_ns,3.51149
kasos_efc,clock_arrival_scan_clk_shift_typ_1p20V_25C_ns,2.19061
kasos_efc,clock_arrival_sck_func_fast_1p32V_m40C_ns,0.690387
kasos_efc,clock_arrival_sck_func_slow_1p08V_125C_ns,1.69966
kasos_efc,clock_arrival_sck_func_typ_1p20V_25C_ns,1.06468
kasos_efc,clock_latency_ns,3.51149
kasos_efc,clock_power_mw,8.74386
kasos_efc,clock_skew_ns,2.67648
kasos_efc,clock_slew_ps,105.492
kasos_efc,combinational_power_mw,1.07592
kasos_efc,control_mutants_percent,90
kasos_efc,core_area_um2,3.22328e+06
kasos_efc,core_height_um,1795.5
kasos_efc,core_width_um,1795.2
kasos_efc,crossings,7999
kasos_efc,die_area_um2,6.08116e+06
kasos_efc,die_height_um,2466
kasos_efc,die_width_um,2466
kasos_efc,drc_violations,0
kasos_efc,excepted_endpoints,73378
kasos_efc,exceptions,50
kasos_efc,hold_slack_capture_fast_1p32V_m40C_ns,0.053969
kasos_efc,hold_slack_capture_slow_1p08V_125C_ns,0.067726
kasos_efc,hold_slack_capture_typ_1p20V_25C_ns,0.102369
kasos_efc,hold_slack_func_fast_1p32V_m40C_ns,0.053969
kasos_efc,hold_slack_func_slow_1p08V_125C_ns,0.067754
kasos_efc,hold_slack_func_typ_1p20V_25C_ns,0.10241
kasos_efc,hold_slack_ns,0.053969
kasos_efc,hold_slack_shift_fast_1p32V_m40C_ns,0.053969
kasos_efc,hold_slack_shift_slow_1p08V_125C_ns,0.067726
kasos_efc,hold_slack_shift_typ_1p20V_25C_ns,0.102371
kasos_efc,internal_power_mw,16.4458
kasos_efc,ir_drop_mv,1.896
kasos_efc,ir_drop_pct,0.158
kasos_efc,leakage_power_mw,0.0130482
kasos_efc,lines_percent,99.3737
kasos_efc,logic_cells,36947
kasos_efc,macro_area_um2,962666
kasos_efc,macro_power_mw,0.0898714
kasos_efc,max_delays_ns,210.692
kasos_efc,multicycles,3
kasos_efc,mutants_percent,86.6667
kasos_efc,pad_power_mw,10.6053
kasos_efc,period_clk_bc_ns,24.95
kasos_efc,period_clk_core_ns,8.3167
kasos_efc,period_ns,8.3167
kasos_efc,period_rx_clk_ns,12.475
kasos_efc,period_scan_clk_ns,40
kasos_efc,period_spi_sck_ns,100
kasos_efc,placed_cells,49476
kasos_efc,port_skew_ns,0.899285
kasos_efc,power_mw,30.3146
kasos_efc,registers,7527
kasos_efc,router_violations,0
kasos_efc,rtl_simulation_s,16.218
kasos_efc,sequential_power_mw,9.79958
kasos_efc,setup_slack_capture_fast_1p32V_m40C_ns,3.85961
kasos_efc,setup_slack_capture_slow_1p08V_125C_ns,0.693096
kasos_efc,setup_slack_capture_typ_1p20V_25C_ns,2.75579
kasos_efc,setup_slack_func_fast_1p32V_m40C_ns,3.85961
kasos_efc,setup_slack_func_slow_1p08V_125C_ns,0.693096
kasos_efc,setup_slack_func_typ_1p20V_25C_ns,2.75579
kasos_efc,setup_slack_ns,0.693096
kasos_efc,setup_slack_shift_fast_1p32V_m40C_ns,5.6477
kasos_efc,setup_slack_shift_slow_1p08V_125C_ns,1.32907
kasos_efc,setup_slack_shift_typ_1p20V_25C_ns,4.19892
kasos_efc,switching_power_mw,13.8557
kasos_efc,synth_cells,36989
kasos_efc,timed_endpoints,87689
kasos_efc,utilisation_pct,57.4531
kasos_efc,vias,365349
kasos_efc,wire_capacitance_fast_1p32V_m40C_pf,500.783
kasos_efc,wire_capacitance_slow_1p08V_125C_pf,637.36
kasos_efc,wire_capacitance_typ_1p20V_25C_pf,569.071
kasos_efc,wire_length_Metal1_um,0
kasos_efc,wire_length_Metal2_um,825200
kasos_efc,wire_length_Metal3_um,1.3241e+06
kasos_efc,wire_length_Metal4_um,745786
kasos_efc,wire_length_Metal5_um,584162
kasos_efc,wire_length_TopMetal1_um,0
kasos_efc,wire_length_TopMetal2_um,0
kasos_efc,wire_length_um,3.47925e+06
kasos_efc,workload_energy_nj,3415.97
kasos_efc,workload_ns,112684
kasos_efc_160,all_levels_cells,36947
kasos_efc_160,bench_frame_cycles,64
kasos_efc_160,bench_max_frame_cycles,64
kasos_efc_160,bench_max_queue_latency_cycles,10
kasos_efc_160,bench_max_workload_from_ns,43108
kasos_efc_160,bench_max_workload_to_ns,128447
kasos_efc_160,bench_min_frame_cycles,64
kasos_efc_160,bench_min_queue_latency_cycles,10
kasos_efc_160,bench_min_workload_from_ns,43108
kasos_efc_160,bench_min_workload_to_ns,128447
kasos_efc_160,bench_queue_latency_cycles,10
kasos_efc_160,bench_workload_from_ns,43108
kasos_efc_160,bench_workload_to_ns,128447
kasos_efc_160,branches_percent,98.263
kasos_efc_160,cell_area_um2,889210
kasos_efc_160,cell_power_mw,25.7494
kasos_efc_160,clock_arrival_clk_bc_func_fast_1p32V_m40C_ns,1.14533
kasos_efc_160,clock_arrival_clk_bc_func_slow_1p08V_125C_ns,2.75107
kasos_efc_160,clock_arrival_clk_bc_func_typ_1p20V_25C_ns,1.72141
kasos_efc_160,clock_arrival_clk_core_capture_fast_1p32V_m40C_ns,1.22139
kasos_efc_160,clock_arrival_clk_core_capture_slow_1p08V_125C_ns,2.94868
kasos_efc_160,clock_arrival_clk_core_capture_typ_1p20V_25C_ns,1.85738
kasos_efc_160,clock_arrival_clk_core_func_fast_1p32V_m40C_ns,1.22139
kasos_efc_160,clock_arrival_clk_core_func_slow_1p08V_125C_ns,2.94864
kasos_efc_160,clock_arrival_clk_core_func_typ_1p20V_25C_ns,1.85738
kasos_efc_160,clock_arrival_clk_core_shift_fast_1p32V_m40C_ns,0.290292
kasos_efc_160,clock_arrival_clk_core_shift_slow_1p08V_125C_ns,0.676596
kasos_efc_160,clock_arrival_clk_core_shift_typ_1p20V_25C_ns,0.434744
kasos_efc_160,clock_arrival_rx_clk_capture_fast_1p32V_m40C_ns,1.08425
kasos_efc_160,clock_arrival_rx_clk_capture_slow_1p08V_125C_ns,2.65024
kasos_efc_160,clock_arrival_rx_clk_capture_typ_1p20V_25C_ns,1.66207
kasos_efc_160,clock_arrival_rx_clk_func_fast_1p32V_m40C_ns,1.08427
kasos_efc_160,clock_arrival_rx_clk_func_slow_1p08V_125C_ns,2.65024
kasos_efc_160,clock_arrival_rx_clk_func_typ_1p20V_25C_ns,1.66207
kasos_efc_160,clock_arrival_rx_clk_shift_fast_1p32V_m40C_ns,0.166833
kasos_efc_160,clock_arrival_rx_clk_shift_slow_1p08V_125C_ns,0.404811
kasos_efc_160,clock_arrival_rx_clk_shift_typ_1p20V_25C_ns,0.25873
kasos_efc_160,clock_arrival_scan_clk_capture_fast_1p32V_m40C_ns,1.31947
kasos_efc_160,clock_arrival_scan_clk_capture_slow_1p08V_125C_ns,3.21327
kasos_efc_160,clock_arrival_scan_clk_capture_typ_1p20V_25C_ns,2.00195
kasos_efc_160,clock_arrival_scan_clk_shift_fast_1p32V_m40C_ns,1.43045
kasos_efc_160,clock_arrival_scan_clk_shift_slow_1p08V_125C_ns,3.51149
kasos_efc_160,clock_arrival_scan_clk_shift_typ_1p20V_25C_ns,2.19061
kasos_efc_160,clock_arrival_sck_func_fast_1p32V_m40C_ns,0.690387
kasos_efc_160,clock_arrival_sck_func_slow_1p08V_125C_ns,1.69966
kasos_efc_160,clock_arrival_sck_func_typ_1p20V_25C_ns,1.06468
kasos_efc_160,clock_latency_ns,3.51149
kasos_efc_160,clock_power_mw,11.4405
kasos_efc_160,clock_skew_ns,2.67648
kasos_efc_160,clock_slew_ps,105.492
kasos_efc_160,combinational_power_mw,1.41907
kasos_efc_160,control_mutants_percent,90
kasos_efc_160,core_area_um2,3.22328e+06
kasos_efc_160,core_height_um,1795.5
kasos_efc_160,core_width_um,1795.2
kasos_efc_160,crossings,7999
kasos_efc_160,die_area_um2,6.08116e+06
kasos_efc_160,die_height_um,2466
kasos_efc_160,die_width_um,2466
kasos_efc_160,drc_violations,0
kasos_efc_160,excepted_endpoints,73378
kasos_efc_160,exceptions,50
kasos_efc_160,hold_slack_capture_fast_1p32V_m40C_ns,0.053969
kasos_efc_160,hold_slack_capture_slow_1p08V_125C_ns,0.067726
kasos_efc_160,hold_slack_capture_typ_1p20V_25C_ns,0.102369
kasos_efc_160,hold_slack_func_fast_1p32V_m40C_ns,0.053969
kasos_efc_160,hold_slack_func_slow_1p08V_125C_ns,0.067754
kasos_efc_160,hold_slack_func_typ_1p20V_25C_ns,0.10241
kasos_efc_160,hold_slack_ns,0.053969
kasos_efc_160,hold_slack_shift_fast_1p32V_m40C_ns,0.053969
kasos_efc_160,hold_slack_shift_slow_1p08V_125C_ns,0.067726
kasos_efc_160,hold_slack_shift_typ_1p20V_25C_ns,0.102371
kasos_efc_160,internal_power_mw,21.6442
kasos_efc_160,ir_drop_mv,2.5
kasos_efc_160,ir_drop_pct,0.208333
kasos_efc_160,leakage_power_mw,0.013052
kasos_efc_160,lines_percent,99.3737
kasos_efc_160,logic_cells,36947
kasos_efc_160,macro_area_um2,962666
kasos_efc_160,macro_power_mw,0.133323
kasos_efc_160,max_delays_ns,202.375
kasos_efc_160,multicycles,3
kasos_efc_160,mutants_percent,86.6667
kasos_efc_160,pad_power_mw,14.0666
kasos_efc_160,period_clk_bc_ns,24.95
kasos_efc_160,period_clk_core_ns,6.2375
kasos_efc_160,period_ns,6.2375
kasos_efc_160,period_rx_clk_ns,12.475
kasos_efc_160,period_scan_clk_ns,40
kasos_efc_160,period_spi_sck_ns,100
kasos_efc_160,placed_cells,49476
kasos_efc_160,port_skew_ns,0.899285
kasos_efc_160,power_mw,39.9493
kasos_efc_160,registers,7527
kasos_efc_160,router_violations,0
kasos_efc_160,rtl_simulation_s,20.685
kasos_efc_160,sequential_power_mw,12.8898
kasos_efc_160,setup_slack_capture_fast_1p32V_m40C_ns,3.78739
kasos_efc_160,setup_slack_capture_slow_1p08V_125C_ns,0.13258
kasos_efc_160,setup_slack_capture_typ_1p20V_25C_ns,2.50594
kasos_efc_160,setup_slack_func_fast_1p32V_m40C_ns,3.78739
kasos_efc_160,setup_slack_func_slow_1p08V_125C_ns,0.132807
kasos_efc_160,setup_slack_func_typ_1p20V_25C_ns,2.50603
kasos_efc_160,setup_slack_ns,0.13258
kasos_efc_160,setup_slack_shift_fast_1p32V_m40C_ns,5.4951
kasos_efc_160,setup_slack_shift_slow_1p08V_125C_ns,1.32907
kasos_efc_160,setup_slack_shift_typ_1p20V_25C_ns,4.19892
kasos_efc_160,switching_power_mw,18.292
kasos_efc_160,synth_cells,36989
kasos_efc_160,timed_endpoints,87689
kasos_efc_160,utilisation_pct,57.4531
kasos_efc_160,vias,365349
kasos_efc_160,wire_capacitance_fast_1p32V_m40C_pf,500.783
kasos_efc_160,wire_capacitance_slow_1p08V_125C_pf,637.36
kasos_efc_160,wire_capacitance_typ_1p20V_25C_pf,569.071
kasos_efc_160,wire_length_Metal1_um,0
kasos_efc_160,wire_length_Metal2_um,825200
kasos_efc_160,wire_length_Metal3_um,1.3241e+06
kasos_efc_160,wire_length_Metal4_um,745786
kasos_efc_160,wire_length_Metal5_um,584162
kasos_efc_160,wire_length_TopMetal1_um,0
kasos_efc_160,wire_length_TopMetal2_um,0
kasos_efc_160,wire_length_um,3.47925e+06
kasos_efc_160,workload_energy_nj,3409.23
kasos_efc_160,workload_ns,85339
