source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

# one mode at one corner of an ECO database, on its extracted wires; a session holds one corner, so the fast
# corner's clock latency is its own
set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)
load_stage $build_dir/$stage.odb $corner
set ::clock_tree_built 1
read_mode_constraints $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $build_dir/$stage[expr {$corner eq "typ" ? "" : "_$corner"}].spef
puts "$mode at $corner, $stage"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

set output [open $::env(OUTPUT) w]
puts $output "worst\t[format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]\t[format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
# Electrical limits on the pins of the change's nets: the rest of the block is release 2.1's, whose pad pins and
# clock leaves sign-off judges with its own exemptions ([[timing.macro_pin]]).
set changed {}
set input [open $build_dir/eco2_nets.txt]
foreach name [split [string trim [read $input]] \n] {
  dict set changed $name 1
}
close $input
tee -variable electrical -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set violators {}
set all 0
foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $electrical] {
  incr all
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {[llength $net] == 1 && [dict exists $changed [get_full_name $net]]} {
    lappend violators $pin
  }
}
puts "electrical violations: $all, on the change's nets: [llength $violators] [lsort -unique $violators]"
puts $output "electrical\t[expr {[llength $violators] > 0 ? "violated [lsort -unique $violators]" : "met"}]"

# up_data lanes and the new register
set pins {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend pins "lane $lane" "u_uplink_serializer.up_data\\\[$lane\\\]_reg/D"
}
set input [open $build_dir/eco2_spares.txt]
foreach line [split [string trim [read $input]] \n] {
  if {[string match "*held,*" $line]} {
    lappend pins held "[lindex $line 0]/D"
  }
}
close $input
foreach {label name} $pins {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    fatal "no pin $name"
  }
  set row [list $label]
  foreach side {max min} {
    set path [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
    if {[llength $path] == 0} {
      fatal "no $side path to $name in $mode"
    }
    lappend row [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]]
  }
  puts $output [join $row \t]
  report_checks -to $pin -path_delay max -format full_clock_expanded -fields {slew cap fanout}
}
close $output
puts "wrote $::env(OUTPUT)"
