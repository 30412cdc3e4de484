name,figure,value
kasos_efc,bench_frame_cycles,64
kasos_efc,bench_queue_latency_cycles,10
kasos_efc,bench_workload_from_ns,43108
kasos_efc,bench_workload_to_ns,155792
kasos_efc,cell_area_um2,875359
kasos_efc,cell_power_mw,19.667
kasos_efc,core_area_um2,3.2122e+06
kasos_efc,die_area_um2,6.08116e+06
kasos_efc,excepted_endpoints,72577
kasos_efc,exceptions,50
kasos_efc,hold_slack_ns,0.05546
kasos_efc,max_delays_ns,210.692
kasos_efc,multicycles,3
kasos_efc,period_ns,8.3167
kasos_efc,power_mw,30.3622
kasos_efc,setup_slack_ns,0.606416
kasos_efc,synth_cells,35769
kasos_efc,timed_endpoints,86792
kasos_efc,wire_length_um,3.38781e+06
kasos_efc_160,bench_frame_cycles,64
kasos_efc_160,bench_queue_latency_cycles,10
kasos_efc_160,bench_workload_from_ns,43108
kasos_efc_160,bench_workload_to_ns,128447
kasos_efc_160,cell_area_um2,875359
kasos_efc_160,cell_power_mw,25.7864
kasos_efc_160,core_area_um2,3.2122e+06
kasos_efc_160,die_area_um2,6.08116e+06
kasos_efc_160,excepted_endpoints,72577
kasos_efc_160,exceptions,50
kasos_efc_160,hold_slack_ns,0.05546
kasos_efc_160,max_delays_ns,202.375
kasos_efc_160,multicycles,3
kasos_efc_160,period_ns,6.2375
kasos_efc_160,power_mw,39.9864
kasos_efc_160,setup_slack_ns,0.040984
kasos_efc_160,synth_cells,35769
kasos_efc_160,timed_endpoints,86792
kasos_efc_160,wire_length_um,3.38781e+06
kasos_efc_eco1,bench_frame_cycles,64
kasos_efc_eco1,bench_queue_latency_cycles,10
kasos_efc_eco1,bench_workload_from_ns,43108
kasos_efc_eco1,bench_workload_to_ns,155792
kasos_efc_eco1,cell_area_um2,785788
kasos_efc_eco1,core_area_um2,3.1081e+06
kasos_efc_eco1,die_area_um2,6.08116e+06
kasos_efc_eco1,excepted_endpoints,41122
kasos_efc_eco1,exceptions,45
kasos_efc_eco1,hold_slack_ns,0.01447
kasos_efc_eco1,max_delays_ns,202.375
kasos_efc_eco1,period_ns,8.3167
kasos_efc_eco1,power_mw,35.8229
kasos_efc_eco1,setup_slack_ns,0.30879
kasos_efc_eco1,synth_cells,31002
kasos_efc_eco1,timed_endpoints,67204
kasos_efc_eco1,wire_length_um,2.77875e+06
kasos_efc_eco2,bench_frame_cycles,64
kasos_efc_eco2,bench_queue_latency_cycles,10
kasos_efc_eco2,bench_workload_from_ns,43108
kasos_efc_eco2,bench_workload_to_ns,155792
kasos_efc_eco2,cell_area_um2,778946
kasos_efc_eco2,cell_power_mw,18.9762
kasos_efc_eco2,core_area_um2,3.1081e+06
kasos_efc_eco2,die_area_um2,6.08116e+06
kasos_efc_eco2,excepted_endpoints,41128
kasos_efc_eco2,exceptions,45
kasos_efc_eco2,hold_slack_ns,0.02976
kasos_efc_eco2,max_delays_ns,202.375
kasos_efc_eco2,period_ns,8.3167
kasos_efc_eco2,power_mw,29.6706
kasos_efc_eco2,setup_slack_ns,0.50641
kasos_efc_eco2,synth_cells,30911
kasos_efc_eco2,timed_endpoints,66550
kasos_efc_eco2,wire_length_um,2.712e+06
