source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# func mode at one corner, as sign-off times the final database
load_stage $build_dir/6_final.odb $corner
source $platform/setRC.tcl
# The model leaves the board's driver out: write_timing_model counts an input's driving cell into every arc from
# that port, clock ports too, and the integrator's own timing adds its driver again. The mode's constraints are
# read with the environment's set_driving_cell line taken out, and nothing else changed.
set environment_file [open $sdc_dir/environment.tcl]
set environment [split [read $environment_file] \n]
close $environment_file
set kept [lsearch -all -inline -not -regexp $environment {^\s*set_driving_cell\M}]
if {[llength $kept] != [llength $environment] - 1} {
  fatal "$sdc_dir/environment.tcl: expected one set_driving_cell line"
}
set model_environment $build_dir/7_views_${corner}_environment.tcl
set file [open $model_environment w]
puts $file [join $kept \n]
close $file
set func_file [open $sdc_dir/func.sdc]
set func [read $func_file]
close $func_file
set sources [regsub -all -line {^source \S*environment\.tcl$} $func "source $model_environment" func]
if {$sources != 1} {
  fatal "$sdc_dir/func.sdc: expected one line sourcing environment.tcl"
}
set model_sdc $build_dir/7_views_${corner}_func.sdc
set file [open $model_sdc w]
puts -nonewline $file $func
close $file
read_mode_constraints $model_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef
report_worst_slack -max
report_worst_slack -min

# The model takes its arcs from clocks defined on input ports. up_clk_out is a generated clock on an output,
# which would come out as an arc from up_clk_out to itself, so it is left out of the model. Neither it nor
# up_data gets an arc, because up_clk starts on the clock mux inside.
delete_generated_clock [get_clocks up_clk_out]
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
