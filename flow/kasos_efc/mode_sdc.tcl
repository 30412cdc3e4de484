source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

set mode $::env(MODE)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views_$grade"}]
file mkdir $views_dir

# one mode a run, since a second read_sdc adds to the first
load_stage $build_dir/6_final.odb slow
read_mode_constraints $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc

# the grade first, so that the two sets cannot be mixed up
set core_period [get_property [get_clocks clk_core] period]
set title [format "speed grade %s: clk_core %.4f ns (%.2f MHz)" $grade $core_period [expr {1000.0 / $core_period}]]
set file [open $views_dir/${design}_$mode.sdc]
set constraints [read $file]
close $file
set file [open $views_dir/${design}_$mode.sdc w]
puts $file "# $design in $mode mode, $title"
puts -nonewline $file $constraints
close $file

# uplink constraints for the chip top, in the modes that forward up_clk
if {[llength [get_clocks -quiet up_clk_out]] == 0} {
  exit
}
# generated clocks get their periods with the first timing update
report_worst_slack -max
set ratio [expr {[get_property [get_clocks up_clk] period] / [get_property [get_clocks clk_core] period]}]
set file [open $views_dir/${design}_${mode}_top.sdc w]
puts $file "# $design in $mode mode, $title"
puts $file "# uplink of the instance u_kasos_efc in $mode mode, whose name the top may change"
if {abs($ratio - 2.0) < 1e-6} {
  puts $file "create_generated_clock -name up_clk_out -source \[get_pins u_kasos_efc/clk_core\] -divide_by 2 \\
  \[get_pins u_kasos_efc/up_clk_out\]"
  puts $file "# The model relates up_data to every rising edge of clk_core, while only every second one, an edge of"
  puts $file "# up_clk inside, launches it. Setup is checked two clk_core periods after the launching edge, and hold"
  puts $file "# at that same edge of up_clk_out."
  puts $file "set_multicycle_path -setup -start 2 -from \[get_clocks clk_core\] -to \[get_clocks up_clk_out\]"
  puts $file "set_multicycle_path -hold -start 1 -from \[get_clocks clk_core\] -to \[get_clocks up_clk_out\]"
} elseif {abs($ratio - 1.0) < 1e-6} {
  puts $file "# up_clk follows clk_core through the divider bypass, and each clk_core edge launches up_data"
  puts $file "create_generated_clock -name up_clk_out -source \[get_pins u_kasos_efc/clk_core\] -divide_by 1 \\
  \[get_pins u_kasos_efc/up_clk_out\]"
} else {
  fatal "up_clk runs at 1/$ratio of clk_core, for which there are no top constraints"
}
close $file
