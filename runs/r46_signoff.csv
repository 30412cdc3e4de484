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
kasos_efc,cell_area_um2,893891
kasos_efc,cell_power_mw,19.8458
kasos_efc,clock_arrival_clk_bc_func_fast_1p32V_m40C_ns,1.18668
kasos_efc,clock_arrival_clk_bc_func_slow_1p08V_125C_ns,2.88402
kasos_efc,clock_arrival_clk_bc_func_typ_1p20V_25C_ns,1.79681
kasos_efc,clock_arrival_clk_core_capture_fast_1p32V_m40C_ns,1.18191
kasos_efc,clock_arrival_clk_core_capture_slow_1p08V_125C_ns,2.87622
kasos_efc,clock_arrival_clk_core_capture_typ_1p20V_25C_ns,1.80626
kasos_efc,clock_arrival_clk_core_func_fast_1p32V_m40C_ns,1.18191
kasos_efc,clock_arrival_clk_core_func_slow_1p08V_125C_ns,2.87622
kasos_efc,clock_arrival_clk_core_func_typ_1p20V_25C_ns,1.80626
kasos_efc,clock_arrival_clk_core_shift_fast_1p32V_m40C_ns,0.293189
kasos_efc,clock_arrival_clk_core_shift_slow_1p08V_125C_ns,0.684061
kasos_efc,clock_arrival_clk_core_shift_typ_1p20V_25C_ns,0.439163
kasos_efc,clock_arrival_rx_clk_capture_fast_1p32V_m40C_ns,1.14793
kasos_efc,clock_arrival_rx_clk_capture_slow_1p08V_125C_ns,2.8035
kasos_efc,clock_arrival_rx_clk_capture_typ_1p20V_25C_ns,1.75623
kasos_efc,clock_arrival_rx_clk_func_fast_1p32V_m40C_ns,1.14793
kasos_efc,clock_arrival_rx_clk_func_slow_1p08V_125C_ns,2.8035
kasos_efc,clock_arrival_rx_clk_func_typ_1p20V_25C_ns,1.75623
kasos_efc,clock_arrival_rx_clk_shift_fast_1p32V_m40C_ns,0.165905
kasos_efc,clock_arrival_rx_clk_shift_slow_1p08V_125C_ns,0.402956
kasos_efc,clock_arrival_rx_clk_shift_typ_1p20V_25C_ns,0.257506
kasos_efc,clock_arrival_scan_clk_capture_fast_1p32V_m40C_ns,1.24167
kasos_efc,clock_arrival_scan_clk_capture_slow_1p08V_125C_ns,3.03712
kasos_efc,clock_arrival_scan_clk_capture_typ_1p20V_25C_ns,1.88516
kasos_efc,clock_arrival_scan_clk_shift_fast_1p32V_m40C_ns,1.42358
kasos_efc,clock_arrival_scan_clk_shift_slow_1p08V_125C_ns,3.5107
kasos_efc,clock_arrival_scan_clk_shift_typ_1p20V_25C_ns,2.18239
kasos_efc,clock_arrival_sck_func_fast_1p32V_m40C_ns,0.700594
kasos_efc,clock_arrival_sck_func_slow_1p08V_125C_ns,1.73735
kasos_efc,clock_arrival_sck_func_typ_1p20V_25C_ns,1.08166
kasos_efc,clock_latency_ns,3.5107
kasos_efc,clock_power_mw,8.95233
kasos_efc,clock_skew_ns,2.84968
kasos_efc,clock_slew_ps,107.712
kasos_efc,combinational_power_mw,1.08885
kasos_efc,control_mutants_percent,90
kasos_efc,core_area_um2,3.2122e+06
kasos_efc,core_height_um,1791.72
kasos_efc,core_width_um,1792.8
kasos_efc,crossings,7999
kasos_efc,die_area_um2,6.08116e+06
kasos_efc,die_height_um,2466
kasos_efc,die_width_um,2466
kasos_efc,drc_violations,0
kasos_efc,excepted_endpoints,73398
kasos_efc,exceptions,50
kasos_efc,hold_slack_capture_fast_1p32V_m40C_ns,0.055799
kasos_efc,hold_slack_capture_slow_1p08V_125C_ns,0.08858
kasos_efc,hold_slack_capture_typ_1p20V_25C_ns,0.101393
kasos_efc,hold_slack_func_fast_1p32V_m40C_ns,0.055799
kasos_efc,hold_slack_func_slow_1p08V_125C_ns,0.087088
kasos_efc,hold_slack_func_typ_1p20V_25C_ns,0.101437
kasos_efc,hold_slack_ns,0.055799
kasos_efc,hold_slack_shift_fast_1p32V_m40C_ns,0.055799
kasos_efc,hold_slack_shift_slow_1p08V_125C_ns,0.088579
kasos_efc,hold_slack_shift_typ_1p20V_25C_ns,0.101394
kasos_efc,internal_power_mw,16.5534
kasos_efc,ir_drop_mv,1.98
kasos_efc,ir_drop_pct,0.165
kasos_efc,leakage_power_mw,0.0131658
kasos_efc,lines_percent,99.3737
kasos_efc,logic_cells,36947
kasos_efc,macro_area_um2,962666
kasos_efc,macro_power_mw,0.0898506
kasos_efc,max_delays_ns,210.692
kasos_efc,multicycles,3
kasos_efc,mutants_percent,86.6667
kasos_efc,pad_power_mw,10.6066
kasos_efc,period_clk_bc_ns,24.95
kasos_efc,period_clk_core_ns,8.3167
kasos_efc,period_ns,8.3167
kasos_efc,period_rx_clk_ns,12.475
kasos_efc,period_scan_clk_ns,40
kasos_efc,period_spi_sck_ns,100
kasos_efc,placed_cells,49755
kasos_efc,port_skew_ns,1.19431
kasos_efc,power_mw,30.5423
kasos_efc,registers,7527
kasos_efc,router_violations,0
kasos_efc,rtl_simulation_s,17.373
kasos_efc,sequential_power_mw,9.80462
kasos_efc,setup_slack_capture_fast_1p32V_m40C_ns,3.7287
kasos_efc,setup_slack_capture_slow_1p08V_125C_ns,0.696865
kasos_efc,setup_slack_capture_typ_1p20V_25C_ns,2.67563
kasos_efc,setup_slack_func_fast_1p32V_m40C_ns,3.7287
kasos_efc,setup_slack_func_slow_1p08V_125C_ns,0.696865
kasos_efc,setup_slack_func_typ_1p20V_25C_ns,2.67563
kasos_efc,setup_slack_ns,0.696865
kasos_efc,setup_slack_shift_fast_1p32V_m40C_ns,5.77061
kasos_efc,setup_slack_shift_slow_1p08V_125C_ns,1.63484
kasos_efc,setup_slack_shift_typ_1p20V_25C_ns,4.38273
kasos_efc,switching_power_mw,13.9757
kasos_efc,synth_cells,36989
kasos_efc,timed_endpoints,87701
kasos_efc,utilisation_pct,57.7972
kasos_efc,vias,365970
kasos_efc,wire_capacitance_fast_1p32V_m40C_pf,500.563
kasos_efc,wire_capacitance_slow_1p08V_125C_pf,637.081
kasos_efc,wire_capacitance_typ_1p20V_25C_pf,568.822
kasos_efc,wire_length_Metal1_um,0
kasos_efc,wire_length_Metal2_um,817026
kasos_efc,wire_length_Metal3_um,1.32932e+06
kasos_efc,wire_length_Metal4_um,753612
kasos_efc,wire_length_Metal5_um,575315
kasos_efc,wire_length_TopMetal1_um,0
kasos_efc,wire_length_TopMetal2_um,0
kasos_efc,wire_length_um,3.47528e+06
kasos_efc,workload_energy_nj,3441.62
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
kasos_efc_160,cell_area_um2,893891
kasos_efc_160,cell_power_mw,26.0228
kasos_efc_160,clock_arrival_clk_bc_func_fast_1p32V_m40C_ns,1.18668
kasos_efc_160,clock_arrival_clk_bc_func_slow_1p08V_125C_ns,2.88402
kasos_efc_160,clock_arrival_clk_bc_func_typ_1p20V_25C_ns,1.79681
kasos_efc_160,clock_arrival_clk_core_capture_fast_1p32V_m40C_ns,1.18191
kasos_efc_160,clock_arrival_clk_core_capture_slow_1p08V_125C_ns,2.87622
kasos_efc_160,clock_arrival_clk_core_capture_typ_1p20V_25C_ns,1.80626
kasos_efc_160,clock_arrival_clk_core_func_fast_1p32V_m40C_ns,1.18191
kasos_efc_160,clock_arrival_clk_core_func_slow_1p08V_125C_ns,2.87622
kasos_efc_160,clock_arrival_clk_core_func_typ_1p20V_25C_ns,1.80626
kasos_efc_160,clock_arrival_clk_core_shift_fast_1p32V_m40C_ns,0.293189
kasos_efc_160,clock_arrival_clk_core_shift_slow_1p08V_125C_ns,0.684061
kasos_efc_160,clock_arrival_clk_core_shift_typ_1p20V_25C_ns,0.439163
kasos_efc_160,clock_arrival_rx_clk_capture_fast_1p32V_m40C_ns,1.14793
kasos_efc_160,clock_arrival_rx_clk_capture_slow_1p08V_125C_ns,2.8035
kasos_efc_160,clock_arrival_rx_clk_capture_typ_1p20V_25C_ns,1.75623
kasos_efc_160,clock_arrival_rx_clk_func_fast_1p32V_m40C_ns,1.14793
kasos_efc_160,clock_arrival_rx_clk_func_slow_1p08V_125C_ns,2.8035
kasos_efc_160,clock_arrival_rx_clk_func_typ_1p20V_25C_ns,1.75623
kasos_efc_160,clock_arrival_rx_clk_shift_fast_1p32V_m40C_ns,0.165905
kasos_efc_160,clock_arrival_rx_clk_shift_slow_1p08V_125C_ns,0.402956
kasos_efc_160,clock_arrival_rx_clk_shift_typ_1p20V_25C_ns,0.257506
kasos_efc_160,clock_arrival_scan_clk_capture_fast_1p32V_m40C_ns,1.24167
kasos_efc_160,clock_arrival_scan_clk_capture_slow_1p08V_125C_ns,3.03712
kasos_efc_160,clock_arrival_scan_clk_capture_typ_1p20V_25C_ns,1.88516
kasos_efc_160,clock_arrival_scan_clk_shift_fast_1p32V_m40C_ns,1.42358
kasos_efc_160,clock_arrival_scan_clk_shift_slow_1p08V_125C_ns,3.5107
kasos_efc_160,clock_arrival_scan_clk_shift_typ_1p20V_25C_ns,2.18239
kasos_efc_160,clock_arrival_sck_func_fast_1p32V_m40C_ns,0.700594
kasos_efc_160,clock_arrival_sck_func_slow_1p08V_125C_ns,1.73735
kasos_efc_160,clock_arrival_sck_func_typ_1p20V_25C_ns,1.08166
kasos_efc_160,clock_latency_ns,3.5107
kasos_efc_160,clock_power_mw,11.6894
kasos_efc_160,clock_skew_ns,2.84968
kasos_efc_160,clock_slew_ps,107.712
kasos_efc_160,combinational_power_mw,1.43686
kasos_efc_160,control_mutants_percent,90
kasos_efc_160,core_area_um2,3.2122e+06
kasos_efc_160,core_height_um,1791.72
kasos_efc_160,core_width_um,1792.8
kasos_efc_160,crossings,7999
kasos_efc_160,die_area_um2,6.08116e+06
kasos_efc_160,die_height_um,2466
kasos_efc_160,die_width_um,2466
kasos_efc_160,drc_violations,0
kasos_efc_160,excepted_endpoints,73398
kasos_efc_160,exceptions,50
kasos_efc_160,hold_slack_capture_fast_1p32V_m40C_ns,0.055799
kasos_efc_160,hold_slack_capture_slow_1p08V_125C_ns,0.08858
kasos_efc_160,hold_slack_capture_typ_1p20V_25C_ns,0.101393
kasos_efc_160,hold_slack_func_fast_1p32V_m40C_ns,0.055799
kasos_efc_160,hold_slack_func_slow_1p08V_125C_ns,0.087088
kasos_efc_160,hold_slack_func_typ_1p20V_25C_ns,0.101437
kasos_efc_160,hold_slack_ns,0.055799
kasos_efc_160,hold_slack_shift_fast_1p32V_m40C_ns,0.055799
kasos_efc_160,hold_slack_shift_slow_1p08V_125C_ns,0.088579
kasos_efc_160,hold_slack_shift_typ_1p20V_25C_ns,0.101394
kasos_efc_160,internal_power_mw,21.7753
kasos_efc_160,ir_drop_mv,2.612
kasos_efc_160,ir_drop_pct,0.217667
kasos_efc_160,leakage_power_mw,0.0131699
kasos_efc_160,lines_percent,99.3737
kasos_efc_160,logic_cells,36947
kasos_efc_160,macro_area_um2,962666
kasos_efc_160,macro_power_mw,0.133296
kasos_efc_160,max_delays_ns,202.375
kasos_efc_160,multicycles,3
kasos_efc_160,mutants_percent,86.6667
kasos_efc_160,pad_power_mw,14.0678
kasos_efc_160,period_clk_bc_ns,24.95
kasos_efc_160,period_clk_core_ns,6.2375
kasos_efc_160,period_ns,6.2375
kasos_efc_160,period_rx_clk_ns,12.475
kasos_efc_160,period_scan_clk_ns,40
kasos_efc_160,period_spi_sck_ns,100
kasos_efc_160,placed_cells,49755
kasos_efc_160,port_skew_ns,1.19431
kasos_efc_160,power_mw,40.2239
kasos_efc_160,registers,7527
kasos_efc_160,router_violations,0
kasos_efc_160,rtl_simulation_s,23.092
kasos_efc_160,sequential_power_mw,12.8966
kasos_efc_160,setup_slack_capture_fast_1p32V_m40C_ns,3.7287
kasos_efc_160,setup_slack_capture_slow_1p08V_125C_ns,0.082893
kasos_efc_160,setup_slack_capture_typ_1p20V_25C_ns,2.48185
kasos_efc_160,setup_slack_func_fast_1p32V_m40C_ns,3.7287
kasos_efc_160,setup_slack_func_slow_1p08V_125C_ns,0.082903
kasos_efc_160,setup_slack_func_typ_1p20V_25C_ns,2.48188
kasos_efc_160,setup_slack_ns,0.082893
kasos_efc_160,setup_slack_shift_fast_1p32V_m40C_ns,5.40254
kasos_efc_160,setup_slack_shift_slow_1p08V_125C_ns,1.63484
kasos_efc_160,setup_slack_shift_typ_1p20V_25C_ns,4.38273
kasos_efc_160,switching_power_mw,18.4354
kasos_efc_160,synth_cells,36989
kasos_efc_160,timed_endpoints,87701
kasos_efc_160,utilisation_pct,57.7972
kasos_efc_160,vias,365970
kasos_efc_160,wire_capacitance_fast_1p32V_m40C_pf,500.563
kasos_efc_160,wire_capacitance_slow_1p08V_125C_pf,637.081
kasos_efc_160,wire_capacitance_typ_1p20V_25C_pf,568.822
kasos_efc_160,wire_length_Metal1_um,0
kasos_efc_160,wire_length_Metal2_um,817026
kasos_efc_160,wire_length_Metal3_um,1.32932e+06
kasos_efc_160,wire_length_Metal4_um,753612
kasos_efc_160,wire_length_Metal5_um,575315
kasos_efc_160,wire_length_TopMetal1_um,0
kasos_efc_160,wire_length_TopMetal2_um,0
kasos_efc_160,wire_length_um,3.47528e+06
kasos_efc_160,workload_energy_nj,3432.67
kasos_efc_160,workload_ns,85339
