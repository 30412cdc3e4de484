source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

# one mode at one corner, as sign-off times them
set mode $::env(MODE)
set corner $::env(CORNER)
set checks $::env(CHECKS)
load_stage $build_dir/$::env(STAGE_IN).odb $corner
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_mode_constraints $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "$mode at $corner before repair"
report_worst_slack -max
report_worst_slack -min
if {"setup" in $checks} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}
if {"hold" in $checks} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
global_connect
if {$::env(STAGE_OUT) ne ""} {
  save_stage $build_dir/$::env(STAGE_OUT).odb
}
