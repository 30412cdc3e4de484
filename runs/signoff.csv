name,figure,value
kasos_efc,all_levels_cells,36050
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
kasos_efc,branches_percent,98.2234
kasos_efc,cell_area_um2,884183
kasos_efc,cell_power_mw,18.9438
kasos_efc,clock_arrival_clk_bc_func_fast_1p32V_m40C_ns,1.17327
kasos_efc,clock_arrival_clk_bc_func_slow_1p08V_125C_ns,2.84336
kasos_efc,clock_arrival_clk_bc_func_typ_1p20V_25C_ns,1.77271
kasos_efc,clock_arrival_clk_core_capture_fast_1p32V_m40C_ns,1.21476
kasos_efc,clock_arrival_clk_core_capture_slow_1p08V_125C_ns,2.96487
kasos_efc,clock_arrival_clk_core_capture_typ_1p20V_25C_ns,1.86074
kasos_efc,clock_arrival_clk_core_func_fast_1p32V_m40C_ns,1.21476
kasos_efc,clock_arrival_clk_core_func_slow_1p08V_125C_ns,2.96481
kasos_efc,clock_arrival_clk_core_func_typ_1p20V_25C_ns,1.86074
kasos_efc,clock_arrival_clk_core_shift_fast_1p32V_m40C_ns,0.286938
kasos_efc,clock_arrival_clk_core_shift_slow_1p08V_125C_ns,0.67229
kasos_efc,clock_arrival_clk_core_shift_typ_1p20V_25C_ns,0.431139
kasos_efc,clock_arrival_rx_clk_capture_fast_1p32V_m40C_ns,1.20006
kasos_efc,clock_arrival_rx_clk_capture_slow_1p08V_125C_ns,2.95571
kasos_efc,clock_arrival_rx_clk_capture_typ_1p20V_25C_ns,1.84206
kasos_efc,clock_arrival_rx_clk_func_fast_1p32V_m40C_ns,1.20006
kasos_efc,clock_arrival_rx_clk_func_slow_1p08V_125C_ns,2.95571
kasos_efc,clock_arrival_rx_clk_func_typ_1p20V_25C_ns,1.84206
kasos_efc,clock_arrival_rx_clk_shift_fast_1p32V_m40C_ns,0.16617
kasos_efc,clock_arrival_rx_clk_shift_slow_1p08V_125C_ns,0.403787
kasos_efc,clock_arrival_rx_clk_shift_typ_1p20V_25C_ns,0.257963
kasos_efc,clock_arrival_scan_clk_capture_fast_1p32V_m40C_ns,1.23792
kasos_efc,clock_arrival_scan_clk_capture_slow_1p08V_125C_ns,3.03263
kasos_efc,clock_arrival_scan_clk_capture_typ_1p20V_25C_ns,1.88754
kasos_efc,clock_arrival_scan_clk_shift_fast_1p32V_m40C_ns,1.41259
kasos_efc,clock_arrival_scan_clk_shift_slow_1p08V_125C_ns,3.44118
kasos_efc,clock_arrival_scan_clk_shift_typ_1p20V_25C_ns,2.15568
kasos_efc,clock_arrival_sck_func_fast_1p32V_m40C_ns,0.825221
kasos_efc,clock_arrival_sck_func_slow_1p08V_125C_ns,2.01417
kasos_efc,clock_arrival_sck_func_typ_1p20V_25C_ns,1.26438
kasos_efc,clock_latency_ns,3.44118
kasos_efc,clock_power_mw,8.6685
kasos_efc,clock_skew_ns,2.94375
kasos_efc,clock_slew_ps,104.671
kasos_efc,combinational_power_mw,1.13833
kasos_efc,control_mutants_percent,95
kasos_efc,core_area_um2,3.2122e+06
kasos_efc,core_height_um,1791.72
kasos_efc,core_width_um,1792.8
kasos_efc,crossings,7869
kasos_efc,die_area_um2,6.08116e+06
kasos_efc,die_height_um,2466
kasos_efc,die_width_um,2466
kasos_efc,drc_violations,0
kasos_efc,excepted_endpoints,71970
kasos_efc,exceptions,50
kasos_efc,hold_slack_capture_fast_1p32V_m40C_ns,0.056017
kasos_efc,hold_slack_capture_slow_1p08V_125C_ns,0.113737
kasos_efc,hold_slack_capture_typ_1p20V_25C_ns,0.110167
kasos_efc,hold_slack_func_fast_1p32V_m40C_ns,0.056017
kasos_efc,hold_slack_func_slow_1p08V_125C_ns,0.113764
kasos_efc,hold_slack_func_typ_1p20V_25C_ns,0.110197
kasos_efc,hold_slack_ns,0.056017
kasos_efc,hold_slack_shift_fast_1p32V_m40C_ns,0.056017
kasos_efc,hold_slack_shift_slow_1p08V_125C_ns,0.113737
kasos_efc,hold_slack_shift_typ_1p20V_25C_ns,0.110167
kasos_efc,internal_power_mw,15.7384
kasos_efc,ir_drop_mv,2.2
kasos_efc,ir_drop_pct,0.183333
kasos_efc,leakage_power_mw,0.0131431
kasos_efc,lines_percent,99.3624
kasos_efc,logic_cells,36050
kasos_efc,macro_area_um2,962666
kasos_efc,macro_power_mw,0.0898848
kasos_efc,max_delays_ns,210.692
kasos_efc,multicycles,3
kasos_efc,mutants_percent,86.6667
kasos_efc,pad_power_mw,10.6056
kasos_efc,period_clk_bc_ns,24.95
kasos_efc,period_clk_core_ns,8.3167
kasos_efc,period_ns,8.3167
kasos_efc,period_rx_clk_ns,12.475
kasos_efc,period_scan_clk_ns,40
kasos_efc,period_spi_sck_ns,100
kasos_efc,placed_cells,49076
kasos_efc,port_skew_ns,1.06943
kasos_efc,power_mw,29.6393
kasos_efc,registers,7397
kasos_efc,router_violations,0
kasos_efc,rtl_simulation_s,16.81
kasos_efc,sequential_power_mw,9.13698
kasos_efc,setup_slack_capture_fast_1p32V_m40C_ns,3.5802
kasos_efc,setup_slack_capture_slow_1p08V_125C_ns,0.342157
kasos_efc,setup_slack_capture_typ_1p20V_25C_ns,2.47253
kasos_efc,setup_slack_func_fast_1p32V_m40C_ns,3.5802
kasos_efc,setup_slack_func_slow_1p08V_125C_ns,0.342157
kasos_efc,setup_slack_func_typ_1p20V_25C_ns,2.47253
kasos_efc,setup_slack_ns,0.342157
kasos_efc,setup_slack_shift_fast_1p32V_m40C_ns,5.7596
kasos_efc,setup_slack_shift_slow_1p08V_125C_ns,1.53462
kasos_efc,setup_slack_shift_typ_1p20V_25C_ns,4.3396
kasos_efc,switching_power_mw,13.8878
kasos_efc,synth_cells,36092
kasos_efc,timed_endpoints,86111
kasos_efc,utilisation_pct,57.4949
kasos_efc,vias,361743
kasos_efc,wire_capacitance_fast_1p32V_m40C_pf,500.991
kasos_efc,wire_capacitance_slow_1p08V_125C_pf,637.625
kasos_efc,wire_capacitance_typ_1p20V_25C_pf,569.308
kasos_efc,wire_length_Metal1_um,0
kasos_efc,wire_length_Metal2_um,802398
kasos_efc,wire_length_Metal3_um,1.31625e+06
kasos_efc,wire_length_Metal4_um,741526
kasos_efc,wire_length_Metal5_um,600332
kasos_efc,wire_length_TopMetal1_um,0
kasos_efc,wire_length_TopMetal2_um,0
kasos_efc,wire_length_um,3.4605e+06
kasos_efc,workload_energy_nj,3339.87
kasos_efc,workload_ns,112684
kasos_efc_160,all_levels_cells,36050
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
kasos_efc_160,branches_percent,98.2234
kasos_efc_160,cell_area_um2,884183
kasos_efc_160,cell_power_mw,24.7998
kasos_efc_160,clock_arrival_clk_bc_func_fast_1p32V_m40C_ns,1.17327
kasos_efc_160,clock_arrival_clk_bc_func_slow_1p08V_125C_ns,2.84336
kasos_efc_160,clock_arrival_clk_bc_func_typ_1p20V_25C_ns,1.77271
kasos_efc_160,clock_arrival_clk_core_capture_fast_1p32V_m40C_ns,1.21476
kasos_efc_160,clock_arrival_clk_core_capture_slow_1p08V_125C_ns,2.96487
kasos_efc_160,clock_arrival_clk_core_capture_typ_1p20V_25C_ns,1.86074
kasos_efc_160,clock_arrival_clk_core_func_fast_1p32V_m40C_ns,1.21476
kasos_efc_160,clock_arrival_clk_core_func_slow_1p08V_125C_ns,2.96481
kasos_efc_160,clock_arrival_clk_core_func_typ_1p20V_25C_ns,1.86074
kasos_efc_160,clock_arrival_clk_core_shift_fast_1p32V_m40C_ns,0.286938
kasos_efc_160,clock_arrival_clk_core_shift_slow_1p08V_125C_ns,0.67229
kasos_efc_160,clock_arrival_clk_core_shift_typ_1p20V_25C_ns,0.431139
kasos_efc_160,clock_arrival_rx_clk_capture_fast_1p32V_m40C_ns,1.20006
kasos_efc_160,clock_arrival_rx_clk_capture_slow_1p08V_125C_ns,2.95571
kasos_efc_160,clock_arrival_rx_clk_capture_typ_1p20V_25C_ns,1.84206
kasos_efc_160,clock_arrival_rx_clk_func_fast_1p32V_m40C_ns,1.20006
kasos_efc_160,clock_arrival_rx_clk_func_slow_1p08V_125C_ns,2.95571
kasos_efc_160,clock_arrival_rx_clk_func_typ_1p20V_25C_ns,1.84206
kasos_efc_160,clock_arrival_rx_clk_shift_fast_1p32V_m40C_ns,0.16617
kasos_efc_160,clock_arrival_rx_clk_shift_slow_1p08V_125C_ns,0.403787
kasos_efc_160,clock_arrival_rx_clk_shift_typ_1p20V_25C_ns,0.257963
kasos_efc_160,clock_arrival_scan_clk_capture_fast_1p32V_m40C_ns,1.23792
kasos_efc_160,clock_arrival_scan_clk_capture_slow_1p08V_125C_ns,3.03263
kasos_efc_160,clock_arrival_scan_clk_capture_typ_1p20V_25C_ns,1.88754
kasos_efc_160,clock_arrival_scan_clk_shift_fast_1p32V_m40C_ns,1.41259
kasos_efc_160,clock_arrival_scan_clk_shift_slow_1p08V_125C_ns,3.44118
kasos_efc_160,clock_arrival_scan_clk_shift_typ_1p20V_25C_ns,2.15568
kasos_efc_160,clock_arrival_sck_func_fast_1p32V_m40C_ns,0.825221
kasos_efc_160,clock_arrival_sck_func_slow_1p08V_125C_ns,2.01417
kasos_efc_160,clock_arrival_sck_func_typ_1p20V_25C_ns,1.26438
kasos_efc_160,clock_latency_ns,3.44118
kasos_efc_160,clock_power_mw,11.2932
kasos_efc_160,clock_skew_ns,2.94375
kasos_efc_160,clock_slew_ps,104.671
kasos_efc_160,combinational_power_mw,1.50034
kasos_efc_160,control_mutants_percent,95
kasos_efc_160,core_area_um2,3.2122e+06
kasos_efc_160,core_height_um,1791.72
kasos_efc_160,core_width_um,1792.8
kasos_efc_160,crossings,7869
kasos_efc_160,die_area_um2,6.08116e+06
kasos_efc_160,die_height_um,2466
kasos_efc_160,die_width_um,2466
kasos_efc_160,drc_violations,0
kasos_efc_160,excepted_endpoints,71970
kasos_efc_160,exceptions,50
kasos_efc_160,hold_slack_capture_fast_1p32V_m40C_ns,0.056017
kasos_efc_160,hold_slack_capture_slow_1p08V_125C_ns,0.113737
kasos_efc_160,hold_slack_capture_typ_1p20V_25C_ns,0.110167
kasos_efc_160,hold_slack_func_fast_1p32V_m40C_ns,0.056017
kasos_efc_160,hold_slack_func_slow_1p08V_125C_ns,0.113764
kasos_efc_160,hold_slack_func_typ_1p20V_25C_ns,0.110197
kasos_efc_160,hold_slack_ns,0.056017
kasos_efc_160,hold_slack_shift_fast_1p32V_m40C_ns,0.056017
kasos_efc_160,hold_slack_shift_slow_1p08V_125C_ns,0.113737
kasos_efc_160,hold_slack_shift_typ_1p20V_25C_ns,0.110167
kasos_efc_160,internal_power_mw,20.6854
kasos_efc_160,ir_drop_mv,2.903
kasos_efc_160,ir_drop_pct,0.241917
kasos_efc_160,leakage_power_mw,0.0131472
kasos_efc_160,lines_percent,99.3624
kasos_efc_160,logic_cells,36050
kasos_efc_160,macro_area_um2,962666
kasos_efc_160,macro_power_mw,0.133342
kasos_efc_160,max_delays_ns,202.375
kasos_efc_160,multicycles,3
kasos_efc_160,mutants_percent,86.6667
kasos_efc_160,pad_power_mw,14.0669
kasos_efc_160,period_clk_bc_ns,24.95
kasos_efc_160,period_clk_core_ns,6.2375
kasos_efc_160,period_ns,6.2375
kasos_efc_160,period_rx_clk_ns,12.475
kasos_efc_160,period_scan_clk_ns,40
kasos_efc_160,period_spi_sck_ns,100
kasos_efc_160,placed_cells,49076
kasos_efc_160,port_skew_ns,1.06943
kasos_efc_160,power_mw,39.0001
kasos_efc_160,registers,7397
kasos_efc_160,router_violations,0
kasos_efc_160,rtl_simulation_s,21.192
kasos_efc_160,sequential_power_mw,12.0063
kasos_efc_160,setup_slack_capture_fast_1p32V_m40C_ns,3.5802
kasos_efc_160,setup_slack_capture_slow_1p08V_125C_ns,0.022575
kasos_efc_160,setup_slack_capture_typ_1p20V_25C_ns,2.43618
kasos_efc_160,setup_slack_func_fast_1p32V_m40C_ns,3.5802
kasos_efc_160,setup_slack_func_slow_1p08V_125C_ns,0.022574
kasos_efc_160,setup_slack_func_typ_1p20V_25C_ns,2.4362
kasos_efc_160,setup_slack_ns,0.022574
kasos_efc_160,setup_slack_shift_fast_1p32V_m40C_ns,5.02014
kasos_efc_160,setup_slack_shift_slow_1p08V_125C_ns,1.53462
kasos_efc_160,setup_slack_shift_typ_1p20V_25C_ns,4.24826
kasos_efc_160,switching_power_mw,18.3015
kasos_efc_160,synth_cells,36092
kasos_efc_160,timed_endpoints,86111
kasos_efc_160,utilisation_pct,57.4949
kasos_efc_160,vias,361743
kasos_efc_160,wire_capacitance_fast_1p32V_m40C_pf,500.991
kasos_efc_160,wire_capacitance_slow_1p08V_125C_pf,637.625
kasos_efc_160,wire_capacitance_typ_1p20V_25C_pf,569.308
kasos_efc_160,wire_length_Metal1_um,0
kasos_efc_160,wire_length_Metal2_um,802398
kasos_efc_160,wire_length_Metal3_um,1.31625e+06
kasos_efc_160,wire_length_Metal4_um,741526
kasos_efc_160,wire_length_Metal5_um,600332
kasos_efc_160,wire_length_TopMetal1_um,0
kasos_efc_160,wire_length_TopMetal2_um,0
kasos_efc_160,wire_length_um,3.4605e+06
kasos_efc_160,workload_energy_nj,3328.23
kasos_efc_160,workload_ns,85339
