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
kasos_efc,cell_area_um2,901198
kasos_efc,cell_power_mw,20.069
kasos_efc,clock_arrival_clk_bc_func_fast_1p32V_m40C_ns,1.15502
kasos_efc,clock_arrival_clk_bc_func_slow_1p08V_125C_ns,2.79455
kasos_efc,clock_arrival_clk_bc_func_typ_1p20V_25C_ns,1.74451
kasos_efc,clock_arrival_clk_core_capture_fast_1p32V_m40C_ns,1.17423
kasos_efc,clock_arrival_clk_core_capture_slow_1p08V_125C_ns,2.85673
kasos_efc,clock_arrival_clk_core_capture_typ_1p20V_25C_ns,1.7936
kasos_efc,clock_arrival_clk_core_func_fast_1p32V_m40C_ns,1.17423
kasos_efc,clock_arrival_clk_core_func_slow_1p08V_125C_ns,2.85672
kasos_efc,clock_arrival_clk_core_func_typ_1p20V_25C_ns,1.7936
kasos_efc,clock_arrival_clk_core_shift_fast_1p32V_m40C_ns,0.289435
kasos_efc,clock_arrival_clk_core_shift_slow_1p08V_125C_ns,0.676757
kasos_efc,clock_arrival_clk_core_shift_typ_1p20V_25C_ns,0.434244
kasos_efc,clock_arrival_rx_clk_capture_fast_1p32V_m40C_ns,1.44406
kasos_efc,clock_arrival_rx_clk_capture_slow_1p08V_125C_ns,3.50112
kasos_efc,clock_arrival_rx_clk_capture_typ_1p20V_25C_ns,2.1949
kasos_efc,clock_arrival_rx_clk_func_fast_1p32V_m40C_ns,1.44479
kasos_efc,clock_arrival_rx_clk_func_slow_1p08V_125C_ns,3.50112
kasos_efc,clock_arrival_rx_clk_func_typ_1p20V_25C_ns,2.19542
kasos_efc,clock_arrival_rx_clk_shift_fast_1p32V_m40C_ns,0.165947
kasos_efc,clock_arrival_rx_clk_shift_slow_1p08V_125C_ns,0.403398
kasos_efc,clock_arrival_rx_clk_shift_typ_1p20V_25C_ns,0.257677
kasos_efc,clock_arrival_scan_clk_capture_fast_1p32V_m40C_ns,1.25237
kasos_efc,clock_arrival_scan_clk_capture_slow_1p08V_125C_ns,3.05203
kasos_efc,clock_arrival_scan_clk_capture_typ_1p20V_25C_ns,1.89965
kasos_efc,clock_arrival_scan_clk_shift_fast_1p32V_m40C_ns,1.48742
kasos_efc,clock_arrival_scan_clk_shift_slow_1p08V_125C_ns,3.63931
kasos_efc,clock_arrival_scan_clk_shift_typ_1p20V_25C_ns,2.27081
kasos_efc,clock_arrival_sck_func_fast_1p32V_m40C_ns,0.722442
kasos_efc,clock_arrival_sck_func_slow_1p08V_125C_ns,1.79232
kasos_efc,clock_arrival_sck_func_typ_1p20V_25C_ns,1.11445
kasos_efc,clock_latency_ns,3.63931
kasos_efc,clock_power_mw,9.16507
kasos_efc,clock_skew_ns,3.66818
kasos_efc,clock_slew_ps,161.372
kasos_efc,combinational_power_mw,1.09958
kasos_efc,control_mutants_percent,90
kasos_efc,core_area_um2,3.2122e+06
kasos_efc,core_height_um,1791.72
kasos_efc,core_width_um,1792.8
kasos_efc,crossings,7999
kasos_efc,die_area_um2,6.08116e+06
kasos_efc,die_height_um,2466
kasos_efc,die_width_um,2466
kasos_efc,drc_violations,0
kasos_efc,excepted_endpoints,73407
kasos_efc,exceptions,50
kasos_efc,hold_slack_capture_fast_1p32V_m40C_ns,0.05529
kasos_efc,hold_slack_capture_slow_1p08V_125C_ns,0.112946
kasos_efc,hold_slack_capture_typ_1p20V_25C_ns,0.095311
kasos_efc,hold_slack_func_fast_1p32V_m40C_ns,0.05529
kasos_efc,hold_slack_func_slow_1p08V_125C_ns,0.071335
kasos_efc,hold_slack_func_typ_1p20V_25C_ns,0.095346
kasos_efc,hold_slack_ns,0.05529
kasos_efc,hold_slack_shift_fast_1p32V_m40C_ns,0.05529
kasos_efc,hold_slack_shift_slow_1p08V_125C_ns,0.112946
kasos_efc,hold_slack_shift_typ_1p20V_25C_ns,0.09531
kasos_efc,internal_power_mw,16.7116
kasos_efc,ir_drop_mv,2.031
kasos_efc,ir_drop_pct,0.16925
kasos_efc,leakage_power_mw,0.0133359
kasos_efc,lines_percent,99.3737
kasos_efc,logic_cells,36947
kasos_efc,macro_area_um2,962666
kasos_efc,macro_power_mw,0.0898692
kasos_efc,max_delays_ns,210.692
kasos_efc,multicycles,3
kasos_efc,mutants_percent,86.6667
kasos_efc,pad_power_mw,10.6045
kasos_efc,period_clk_bc_ns,24.95
kasos_efc,period_clk_core_ns,8.3167
kasos_efc,period_ns,8.3167
kasos_efc,period_rx_clk_ns,12.475
kasos_efc,period_scan_clk_ns,40
kasos_efc,period_spi_sck_ns,100
kasos_efc,placed_cells,50260
kasos_efc,port_skew_ns,1.28417
kasos_efc,power_mw,30.7634
kasos_efc,registers,7527
kasos_efc,router_violations,0
kasos_efc,rtl_simulation_s,14.548
kasos_efc,sequential_power_mw,9.80436
kasos_efc,setup_slack_capture_fast_1p32V_m40C_ns,3.79542
kasos_efc,setup_slack_capture_slow_1p08V_125C_ns,0.905866
kasos_efc,setup_slack_capture_typ_1p20V_25C_ns,2.79767
kasos_efc,setup_slack_func_fast_1p32V_m40C_ns,3.79542
kasos_efc,setup_slack_func_slow_1p08V_125C_ns,0.748223
kasos_efc,setup_slack_func_typ_1p20V_25C_ns,2.79767
kasos_efc,setup_slack_ns,0.748223
kasos_efc,setup_slack_shift_fast_1p32V_m40C_ns,5.75619
kasos_efc,setup_slack_shift_slow_1p08V_125C_ns,1.60028
kasos_efc,setup_slack_shift_typ_1p20V_25C_ns,4.36422
kasos_efc,switching_power_mw,14.0385
kasos_efc,synth_cells,36989
kasos_efc,timed_endpoints,87710
kasos_efc,utilisation_pct,58.0246
kasos_efc,vias,368308
kasos_efc,wire_capacitance_fast_1p32V_m40C_pf,501.379
kasos_efc,wire_capacitance_slow_1p08V_125C_pf,638.119
kasos_efc,wire_capacitance_typ_1p20V_25C_pf,569.749
kasos_efc,wire_length_Metal1_um,0
kasos_efc,wire_length_Metal2_um,822238
kasos_efc,wire_length_Metal3_um,1.34232e+06
kasos_efc,wire_length_Metal4_um,753577
kasos_efc,wire_length_Metal5_um,567398
kasos_efc,wire_length_TopMetal1_um,0
kasos_efc,wire_length_TopMetal2_um,0
kasos_efc,wire_length_um,3.48553e+06
kasos_efc,workload_energy_nj,3466.55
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
kasos_efc_160,cell_area_um2,901198
kasos_efc_160,cell_power_mw,26.2544
kasos_efc_160,clock_arrival_clk_bc_func_fast_1p32V_m40C_ns,1.15502
kasos_efc_160,clock_arrival_clk_bc_func_slow_1p08V_125C_ns,2.79455
kasos_efc_160,clock_arrival_clk_bc_func_typ_1p20V_25C_ns,1.74451
kasos_efc_160,clock_arrival_clk_core_capture_fast_1p32V_m40C_ns,1.17423
kasos_efc_160,clock_arrival_clk_core_capture_slow_1p08V_125C_ns,2.85673
kasos_efc_160,clock_arrival_clk_core_capture_typ_1p20V_25C_ns,1.7936
kasos_efc_160,clock_arrival_clk_core_func_fast_1p32V_m40C_ns,1.17423
kasos_efc_160,clock_arrival_clk_core_func_slow_1p08V_125C_ns,2.85672
kasos_efc_160,clock_arrival_clk_core_func_typ_1p20V_25C_ns,1.7936
kasos_efc_160,clock_arrival_clk_core_shift_fast_1p32V_m40C_ns,0.289435
kasos_efc_160,clock_arrival_clk_core_shift_slow_1p08V_125C_ns,0.676757
kasos_efc_160,clock_arrival_clk_core_shift_typ_1p20V_25C_ns,0.434244
kasos_efc_160,clock_arrival_rx_clk_capture_fast_1p32V_m40C_ns,1.44406
kasos_efc_160,clock_arrival_rx_clk_capture_slow_1p08V_125C_ns,3.50112
kasos_efc_160,clock_arrival_rx_clk_capture_typ_1p20V_25C_ns,2.1949
kasos_efc_160,clock_arrival_rx_clk_func_fast_1p32V_m40C_ns,1.44479
kasos_efc_160,clock_arrival_rx_clk_func_slow_1p08V_125C_ns,3.50112
kasos_efc_160,clock_arrival_rx_clk_func_typ_1p20V_25C_ns,2.19542
kasos_efc_160,clock_arrival_rx_clk_shift_fast_1p32V_m40C_ns,0.165947
kasos_efc_160,clock_arrival_rx_clk_shift_slow_1p08V_125C_ns,0.403398
kasos_efc_160,clock_arrival_rx_clk_shift_typ_1p20V_25C_ns,0.257677
kasos_efc_160,clock_arrival_scan_clk_capture_fast_1p32V_m40C_ns,1.25237
kasos_efc_160,clock_arrival_scan_clk_capture_slow_1p08V_125C_ns,3.05203
kasos_efc_160,clock_arrival_scan_clk_capture_typ_1p20V_25C_ns,1.89965
kasos_efc_160,clock_arrival_scan_clk_shift_fast_1p32V_m40C_ns,1.48742
kasos_efc_160,clock_arrival_scan_clk_shift_slow_1p08V_125C_ns,3.63931
kasos_efc_160,clock_arrival_scan_clk_shift_typ_1p20V_25C_ns,2.27081
kasos_efc_160,clock_arrival_sck_func_fast_1p32V_m40C_ns,0.722442
kasos_efc_160,clock_arrival_sck_func_slow_1p08V_125C_ns,1.79232
kasos_efc_160,clock_arrival_sck_func_typ_1p20V_25C_ns,1.11445
kasos_efc_160,clock_latency_ns,3.63931
kasos_efc_160,clock_power_mw,11.9075
kasos_efc_160,clock_skew_ns,3.66818
kasos_efc_160,clock_slew_ps,161.372
kasos_efc_160,combinational_power_mw,1.45055
kasos_efc_160,control_mutants_percent,90
kasos_efc_160,core_area_um2,3.2122e+06
kasos_efc_160,core_height_um,1791.72
kasos_efc_160,core_width_um,1792.8
kasos_efc_160,crossings,7999
kasos_efc_160,die_area_um2,6.08116e+06
kasos_efc_160,die_height_um,2466
kasos_efc_160,die_width_um,2466
kasos_efc_160,drc_violations,0
kasos_efc_160,excepted_endpoints,73407
kasos_efc_160,exceptions,50
kasos_efc_160,hold_slack_capture_fast_1p32V_m40C_ns,0.05529
kasos_efc_160,hold_slack_capture_slow_1p08V_125C_ns,0.112946
kasos_efc_160,hold_slack_capture_typ_1p20V_25C_ns,0.095311
kasos_efc_160,hold_slack_func_fast_1p32V_m40C_ns,0.05529
kasos_efc_160,hold_slack_func_slow_1p08V_125C_ns,0.071335
kasos_efc_160,hold_slack_func_typ_1p20V_25C_ns,0.095346
kasos_efc_160,hold_slack_ns,0.05529
kasos_efc_160,hold_slack_shift_fast_1p32V_m40C_ns,0.05529
kasos_efc_160,hold_slack_shift_slow_1p08V_125C_ns,0.112946
kasos_efc_160,hold_slack_shift_typ_1p20V_25C_ns,0.09531
kasos_efc_160,internal_power_mw,21.9418
kasos_efc_160,ir_drop_mv,2.677
kasos_efc_160,ir_drop_pct,0.223083
kasos_efc_160,leakage_power_mw,0.0133399
kasos_efc_160,lines_percent,99.3737
kasos_efc_160,logic_cells,36947
kasos_efc_160,macro_area_um2,962666
kasos_efc_160,macro_power_mw,0.133321
kasos_efc_160,max_delays_ns,202.375
kasos_efc_160,multicycles,3
kasos_efc_160,mutants_percent,86.6667
kasos_efc_160,pad_power_mw,14.0657
kasos_efc_160,period_clk_bc_ns,24.95
kasos_efc_160,period_clk_core_ns,6.2375
kasos_efc_160,period_ns,6.2375
kasos_efc_160,period_rx_clk_ns,12.475
kasos_efc_160,period_scan_clk_ns,40
kasos_efc_160,period_spi_sck_ns,100
kasos_efc_160,placed_cells,50260
kasos_efc_160,port_skew_ns,1.28417
kasos_efc_160,power_mw,40.4535
kasos_efc_160,registers,7527
kasos_efc_160,router_violations,0
kasos_efc_160,rtl_simulation_s,16.042
kasos_efc_160,sequential_power_mw,12.8963
kasos_efc_160,setup_slack_capture_fast_1p32V_m40C_ns,3.7832
kasos_efc_160,setup_slack_capture_slow_1p08V_125C_ns,0.098817
kasos_efc_160,setup_slack_capture_typ_1p20V_25C_ns,2.47667
kasos_efc_160,setup_slack_func_fast_1p32V_m40C_ns,3.7832
kasos_efc_160,setup_slack_func_slow_1p08V_125C_ns,0.098829
kasos_efc_160,setup_slack_func_typ_1p20V_25C_ns,2.4767
kasos_efc_160,setup_slack_ns,0.098817
kasos_efc_160,setup_slack_shift_fast_1p32V_m40C_ns,5.41597
kasos_efc_160,setup_slack_shift_slow_1p08V_125C_ns,1.60028
kasos_efc_160,setup_slack_shift_typ_1p20V_25C_ns,4.36422
kasos_efc_160,switching_power_mw,18.4984
kasos_efc_160,synth_cells,36989
kasos_efc_160,timed_endpoints,87710
kasos_efc_160,utilisation_pct,58.0246
kasos_efc_160,vias,368308
kasos_efc_160,wire_capacitance_fast_1p32V_m40C_pf,501.379
kasos_efc_160,wire_capacitance_slow_1p08V_125C_pf,638.119
kasos_efc_160,wire_capacitance_typ_1p20V_25C_pf,569.749
kasos_efc_160,wire_length_Metal1_um,0
kasos_efc_160,wire_length_Metal2_um,822238
kasos_efc_160,wire_length_Metal3_um,1.34232e+06
kasos_efc_160,wire_length_Metal4_um,753577
kasos_efc_160,wire_length_Metal5_um,567398
kasos_efc_160,wire_length_TopMetal1_um,0
kasos_efc_160,wire_length_TopMetal2_um,0
kasos_efc_160,wire_length_um,3.48553e+06
kasos_efc_160,workload_energy_nj,3452.26
kasos_efc_160,workload_ns,85339
