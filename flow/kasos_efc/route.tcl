source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl
source flow/lib/antennas.tcl

load_stage $build_dir/4_cts.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_mode_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# antenna diodes at the SRAMs
set diodes [protect_macro_pins $sram_master $antenna_diode]
global_connect
set_placement_padding -global -left 1 -right 1
# the cells of a spare group abut
set_placement_padding -instances [get_cells spare_g*] -left 0 -right 0
detailed_placement
check_placement -verbose
puts "$diodes antenna diodes at the SRAM pins"

# global route
# Metal2 and Metal3 carry the pin access, so they are derated most, which also keeps detailed routing short.
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-Metal5 $upper_adjustment
pin_access
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# repair on global-route parasitics
repair_design_all
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_timing.rpt

# antennas
repair_antennas_keeping_nets $antenna_diode -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build_dir/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
global_connect
report_design_area
save_stage $build_dir/5_1_grt.odb
