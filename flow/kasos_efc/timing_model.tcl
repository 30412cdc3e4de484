source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# func mode at one corner, as sign-off times the final database
load_stage $build_dir/6_final.odb $corner
source $platform/setRC.tcl
read_mode_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef
report_worst_slack -max
report_worst_slack -min

# The model takes its arcs from clocks defined on input ports. up_clk_out is a generated clock on an output,
# which would come out as an arc from up_clk_out to itself, so it is left out of the model. Neither it nor
# up_data gets an arc, because up_clk starts on the clock mux inside.
delete_generated_clock [get_clocks up_clk_out]
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
