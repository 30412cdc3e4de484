source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

set mode $::env(MODE)
set views_dir $build_dir/views
file mkdir $views_dir

# one mode a run, since a second read_sdc adds to the first
load_stage $build_dir/6_final.odb slow
read_mode_constraints $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
