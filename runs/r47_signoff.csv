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
kasos_efc,cell_area_um2,896983
kasos_efc,cell_power_mw,19.7926
kasos_efc,clock_arrival_clk_bc_func_fast_1p32V_m40C_ns,1.13992
kasos_efc,clock_arrival_clk_bc_func_slow_1p08V_125C_ns,2.73707
kasos_efc,clock_arrival_clk_bc_func_typ_1p20V_25C_ns,1.71341
kasos_efc,clock_arrival_clk_core_capture_fast_1p32V_m40C_ns,1.21673
kasos_efc,clock_arrival_clk_core_capture_slow_1p08V_125C_ns,2.93183
kasos_efc,clock_arrival_clk_core_capture_typ_1p20V_25C_ns,1.84976
kasos_efc,clock_arrival_clk_core_func_fast_1p32V_m40C_ns,1.21673
kasos_efc,clock_arrival_clk_core_func_slow_1p08V_125C_ns,2.93182
kasos_efc,clock_arrival_clk_core_func_typ_1p20V_25C_ns,1.84976
kasos_efc,clock_arrival_clk_core_shift_fast_1p32V_m40C_ns,0.287855
kasos_efc,clock_arrival_clk_core_shift_slow_1p08V_125C_ns,0.671181
kasos_efc,clock_arrival_clk_core_shift_typ_1p20V_25C_ns,0.431215
kasos_efc,clock_arrival_rx_clk_capture_fast_1p32V_m40C_ns,1.42316
kasos_efc,clock_arrival_rx_clk_capture_slow_1p08V_125C_ns,3.36267
kasos_efc,clock_arrival_rx_clk_capture_typ_1p20V_25C_ns,2.1367
kasos_efc,clock_arrival_rx_clk_func_fast_1p32V_m40C_ns,1.42357
kasos_efc,clock_arrival_rx_clk_func_slow_1p08V_125C_ns,3.36267
kasos_efc,clock_arrival_rx_clk_func_typ_1p20V_25C_ns,2.13685
kasos_efc,clock_arrival_rx_clk_shift_fast_1p32V_m40C_ns,0.167027
kasos_efc,clock_arrival_rx_clk_shift_slow_1p08V_125C_ns,0.405408
kasos_efc,clock_arrival_rx_clk_shift_typ_1p20V_25C_ns,0.259062
kasos_efc,clock_arrival_scan_clk_capture_fast_1p32V_m40C_ns,1.22874
kasos_efc,clock_arrival_scan_clk_capture_slow_1p08V_125C_ns,3.01429
kasos_efc,clock_arrival_scan_clk_capture_typ_1p20V_25C_ns,1.8715
kasos_efc,clock_arrival_scan_clk_shift_fast_1p32V_m40C_ns,1.49362
kasos_efc,clock_arrival_scan_clk_shift_slow_1p08V_125C_ns,3.64031
kasos_efc,clock_arrival_scan_clk_shift_typ_1p20V_25C_ns,2.27736
kasos_efc,clock_arrival_sck_func_fast_1p32V_m40C_ns,0.690626
kasos_efc,clock_arrival_sck_func_slow_1p08V_125C_ns,1.70024
kasos_efc,clock_arrival_sck_func_typ_1p20V_25C_ns,1.06539
kasos_efc,clock_latency_ns,3.64031
kasos_efc,clock_power_mw,8.90232
kasos_efc,clock_skew_ns,3.59326
kasos_efc,clock_slew_ps,105.878
kasos_efc,combinational_power_mw,1.09309
kasos_efc,control_mutants_percent,90
kasos_efc,core_area_um2,3.22328e+06
kasos_efc,core_height_um,1795.5
kasos_efc,core_width_um,1795.2
kasos_efc,crossings,7999
kasos_efc,die_area_um2,6.08116e+06
kasos_efc,die_height_um,2466
kasos_efc,die_width_um,2466
kasos_efc,drc_violations,0
kasos_efc,excepted_endpoints,73422
kasos_efc,exceptions,50
kasos_efc,hold_slack_capture_fast_1p32V_m40C_ns,0.052478
kasos_efc,hold_slack_capture_slow_1p08V_125C_ns,0.100756
kasos_efc,hold_slack_capture_typ_1p20V_25C_ns,0.094256
kasos_efc,hold_slack_func_fast_1p32V_m40C_ns,0.052478
kasos_efc,hold_slack_func_slow_1p08V_125C_ns,0.075612
kasos_efc,hold_slack_func_typ_1p20V_25C_ns,0.094273
kasos_efc,hold_slack_ns,0.050879
kasos_efc,hold_slack_shift_fast_1p32V_m40C_ns,0.050879
kasos_efc,hold_slack_shift_slow_1p08V_125C_ns,0.100756
kasos_efc,hold_slack_shift_typ_1p20V_25C_ns,0.094259
kasos_efc,internal_power_mw,16.5704
kasos_efc,ir_drop_mv,1.902
kasos_efc,ir_drop_pct,0.1585
kasos_efc,leakage_power_mw,0.0132314
kasos_efc,lines_percent,99.3737
kasos_efc,logic_cells,36947
kasos_efc,macro_area_um2,962666
kasos_efc,macro_power_mw,0.0898676
kasos_efc,max_delays_ns,210.692
kasos_efc,multicycles,3
kasos_efc,mutants_percent,86.6667
kasos_efc,pad_power_mw,10.605
kasos_efc,period_clk_bc_ns,24.95
kasos_efc,period_clk_core_ns,8.3167
kasos_efc,period_ns,8.3167
kasos_efc,period_rx_clk_ns,12.475
kasos_efc,period_scan_clk_ns,40
kasos_efc,period_spi_sck_ns,100
kasos_efc,placed_cells,49991
kasos_efc,port_skew_ns,1.34775
kasos_efc,power_mw,30.4875
kasos_efc,registers,7527
kasos_efc,router_violations,0
kasos_efc,rtl_simulation_s,16.882
kasos_efc,sequential_power_mw,9.7972
kasos_efc,setup_slack_capture_fast_1p32V_m40C_ns,3.88327
kasos_efc,setup_slack_capture_slow_1p08V_125C_ns,0.848722
kasos_efc,setup_slack_capture_typ_1p20V_25C_ns,2.84472
kasos_efc,setup_slack_func_fast_1p32V_m40C_ns,3.88327
kasos_efc,setup_slack_func_slow_1p08V_125C_ns,0.848722
kasos_efc,setup_slack_func_typ_1p20V_25C_ns,2.84472
kasos_efc,setup_slack_ns,0.848722
kasos_efc,setup_slack_shift_fast_1p32V_m40C_ns,5.78486
kasos_efc,setup_slack_shift_slow_1p08V_125C_ns,1.55791
kasos_efc,setup_slack_shift_typ_1p20V_25C_ns,4.40097
kasos_efc,switching_power_mw,13.9038
kasos_efc,synth_cells,36989
kasos_efc,timed_endpoints,87731
kasos_efc,utilisation_pct,57.6943
kasos_efc,vias,367627
kasos_efc,wire_capacitance_fast_1p32V_m40C_pf,501.626
kasos_efc,wire_capacitance_slow_1p08V_125C_pf,638.433
kasos_efc,wire_capacitance_typ_1p20V_25C_pf,570.029
kasos_efc,wire_length_Metal1_um,0
kasos_efc,wire_length_Metal2_um,834328
kasos_efc,wire_length_Metal3_um,1.33544e+06
kasos_efc,wire_length_Metal4_um,737494
kasos_efc,wire_length_Metal5_um,579114
kasos_efc,wire_length_TopMetal1_um,0
kasos_efc,wire_length_TopMetal2_um,0
kasos_efc,wire_length_um,3.48637e+06
kasos_efc,workload_energy_nj,3435.45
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
kasos_efc_160,cell_area_um2,896983
kasos_efc_160,cell_power_mw,25.9241
kasos_efc_160,clock_arrival_clk_bc_func_fast_1p32V_m40C_ns,1.13992
kasos_efc_160,clock_arrival_clk_bc_func_slow_1p08V_125C_ns,2.73707
kasos_efc_160,clock_arrival_clk_bc_func_typ_1p20V_25C_ns,1.71341
kasos_efc_160,clock_arrival_clk_core_capture_fast_1p32V_m40C_ns,1.21673
kasos_efc_160,clock_arrival_clk_core_capture_slow_1p08V_125C_ns,2.93183
kasos_efc_160,clock_arrival_clk_core_capture_typ_1p20V_25C_ns,1.84976
kasos_efc_160,clock_arrival_clk_core_func_fast_1p32V_m40C_ns,1.21673
kasos_efc_160,clock_arrival_clk_core_func_slow_1p08V_125C_ns,2.93182
kasos_efc_160,clock_arrival_clk_core_func_typ_1p20V_25C_ns,1.84976
kasos_efc_160,clock_arrival_clk_core_shift_fast_1p32V_m40C_ns,0.287855
kasos_efc_160,clock_arrival_clk_core_shift_slow_1p08V_125C_ns,0.671181
kasos_efc_160,clock_arrival_clk_core_shift_typ_1p20V_25C_ns,0.431215
kasos_efc_160,clock_arrival_rx_clk_capture_fast_1p32V_m40C_ns,1.42316
kasos_efc_160,clock_arrival_rx_clk_capture_slow_1p08V_125C_ns,3.36267
kasos_efc_160,clock_arrival_rx_clk_capture_typ_1p20V_25C_ns,2.1367
kasos_efc_160,clock_arrival_rx_clk_func_fast_1p32V_m40C_ns,1.42357
kasos_efc_160,clock_arrival_rx_clk_func_slow_1p08V_125C_ns,3.36267
kasos_efc_160,clock_arrival_rx_clk_func_typ_1p20V_25C_ns,2.13685
kasos_efc_160,clock_arrival_rx_clk_shift_fast_1p32V_m40C_ns,0.167027
kasos_efc_160,clock_arrival_rx_clk_shift_slow_1p08V_125C_ns,0.405408
kasos_efc_160,clock_arrival_rx_clk_shift_typ_1p20V_25C_ns,0.259062
kasos_efc_160,clock_arrival_scan_clk_capture_fast_1p32V_m40C_ns,1.22874
kasos_efc_160,clock_arrival_scan_clk_capture_slow_1p08V_125C_ns,3.01429
kasos_efc_160,clock_arrival_scan_clk_capture_typ_1p20V_25C_ns,1.8715
kasos_efc_160,clock_arrival_scan_clk_shift_fast_1p32V_m40C_ns,1.49362
kasos_efc_160,clock_arrival_scan_clk_shift_slow_1p08V_125C_ns,3.64031
kasos_efc_160,clock_arrival_scan_clk_shift_typ_1p20V_25C_ns,2.27736
kasos_efc_160,clock_arrival_sck_func_fast_1p32V_m40C_ns,0.690626
kasos_efc_160,clock_arrival_sck_func_slow_1p08V_125C_ns,1.70024
kasos_efc_160,clock_arrival_sck_func_typ_1p20V_25C_ns,1.06539
kasos_efc_160,clock_latency_ns,3.64031
kasos_efc_160,clock_power_mw,11.5961
kasos_efc_160,clock_skew_ns,3.59326
kasos_efc_160,clock_slew_ps,105.878
kasos_efc_160,combinational_power_mw,1.44156
kasos_efc_160,control_mutants_percent,90
kasos_efc_160,core_area_um2,3.22328e+06
kasos_efc_160,core_height_um,1795.5
kasos_efc_160,core_width_um,1795.2
kasos_efc_160,crossings,7999
kasos_efc_160,die_area_um2,6.08116e+06
kasos_efc_160,die_height_um,2466
kasos_efc_160,die_width_um,2466
kasos_efc_160,drc_violations,0
kasos_efc_160,excepted_endpoints,73422
kasos_efc_160,exceptions,50
kasos_efc_160,hold_slack_capture_fast_1p32V_m40C_ns,0.052478
kasos_efc_160,hold_slack_capture_slow_1p08V_125C_ns,0.100756
kasos_efc_160,hold_slack_capture_typ_1p20V_25C_ns,0.094256
kasos_efc_160,hold_slack_func_fast_1p32V_m40C_ns,0.052478
kasos_efc_160,hold_slack_func_slow_1p08V_125C_ns,0.075612
kasos_efc_160,hold_slack_func_typ_1p20V_25C_ns,0.094273
kasos_efc_160,hold_slack_ns,0.050879
kasos_efc_160,hold_slack_shift_fast_1p32V_m40C_ns,0.050879
kasos_efc_160,hold_slack_shift_slow_1p08V_125C_ns,0.100756
kasos_efc_160,hold_slack_shift_typ_1p20V_25C_ns,0.094259
kasos_efc_160,internal_power_mw,21.7807
kasos_efc_160,ir_drop_mv,2.505
kasos_efc_160,ir_drop_pct,0.20875
kasos_efc_160,leakage_power_mw,0.0132351
kasos_efc_160,lines_percent,99.3737
kasos_efc_160,logic_cells,36947
kasos_efc_160,macro_area_um2,962666
kasos_efc_160,macro_power_mw,0.133319
kasos_efc_160,max_delays_ns,202.375
kasos_efc_160,multicycles,3
kasos_efc_160,mutants_percent,86.6667
kasos_efc_160,pad_power_mw,14.0662
kasos_efc_160,period_clk_bc_ns,24.95
kasos_efc_160,period_clk_core_ns,6.2375
kasos_efc_160,period_ns,6.2375
kasos_efc_160,period_rx_clk_ns,12.475
kasos_efc_160,period_scan_clk_ns,40
kasos_efc_160,period_spi_sck_ns,100
kasos_efc_160,placed_cells,49991
kasos_efc_160,port_skew_ns,1.34775
kasos_efc_160,power_mw,40.1236
kasos_efc_160,registers,7527
kasos_efc_160,router_violations,0
kasos_efc_160,rtl_simulation_s,21.979
kasos_efc_160,sequential_power_mw,12.8864
kasos_efc_160,setup_slack_capture_fast_1p32V_m40C_ns,3.78344
kasos_efc_160,setup_slack_capture_slow_1p08V_125C_ns,0.106561
kasos_efc_160,setup_slack_capture_typ_1p20V_25C_ns,2.46788
kasos_efc_160,setup_slack_func_fast_1p32V_m40C_ns,3.78344
kasos_efc_160,setup_slack_func_slow_1p08V_125C_ns,0.10656
kasos_efc_160,setup_slack_func_typ_1p20V_25C_ns,2.46788
kasos_efc_160,setup_slack_ns,0.10656
kasos_efc_160,setup_slack_shift_fast_1p32V_m40C_ns,5.4931
kasos_efc_160,setup_slack_shift_slow_1p08V_125C_ns,1.55791
kasos_efc_160,setup_slack_shift_typ_1p20V_25C_ns,4.40097
kasos_efc_160,switching_power_mw,18.3297
kasos_efc_160,synth_cells,36989
kasos_efc_160,timed_endpoints,87731
kasos_efc_160,utilisation_pct,57.6943
kasos_efc_160,vias,367627
kasos_efc_160,wire_capacitance_fast_1p32V_m40C_pf,501.626
kasos_efc_160,wire_capacitance_slow_1p08V_125C_pf,638.433
kasos_efc_160,wire_capacitance_typ_1p20V_25C_pf,570.029
kasos_efc_160,wire_length_Metal1_um,0
kasos_efc_160,wire_length_Metal2_um,834328
kasos_efc_160,wire_length_Metal3_um,1.33544e+06
kasos_efc_160,wire_length_Metal4_um,737494
kasos_efc_160,wire_length_Metal5_um,579114
kasos_efc_160,wire_length_TopMetal1_um,0
kasos_efc_160,wire_length_TopMetal2_um,0
kasos_efc_160,wire_length_um,3.48637e+06
kasos_efc_160,workload_energy_nj,3424.11
kasos_efc_160,workload_ns,85339
