source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl
source flow/lib/antennas.tcl

load_stage $build_dir/5_1_grt.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
if {![grt::have_routes]} {
  fatal "5_1_grt.odb holds no global routes"
}

set route_options [list -output_drc $build_dir/reports/5_route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# Each round of antenna repair reroutes the nets it touched.
for {set round 0} {$round < 3 && [check_antennas -report_file $build_dir/reports/5_route_antennas.rpt] > 0} {incr round} {
  repair_antennas_keeping_nets $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_route {*}$route_options
}

check_antennas -report_file $build_dir/reports/5_route_antennas.rpt
global_connect
save_stage $build_dir/5_route.odb
