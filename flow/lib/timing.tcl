source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

# One mode at one corner a session, as sign-off times them. With both corners loaded, OpenSTA mixes a divided
# clock's latency between them, which put the uplink's slow data against a fast strobe. Setup is timed at the
# slow corner and hold at the fast one.
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
if {![dict exists {slow setup fast hold} $corner]} {
  fatal "no check is timed at corner $corner"
}
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]
set report_dir $build_dir/reports
file mkdir $report_dir

load_stage $build_dir/$stage.odb $corner
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set ::clock_tree_built [expr {[info exists ::env(CLOCKS_PROPAGATED)] && $::env(CLOCKS_PROPAGATED)}]
read_mode_constraints $sdc_dir/$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
}
# the same at both corners, so the slow session checks it
if {$corner eq "slow"} {
  check_constrained $mode $report_dir/${stage}_${mode}_unconstrained.rpt
}
switch [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}] {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    # The sessions of a stage run side by side, so none of them extracts. flow/lib/extract.tcl writes the corner
    # files beforehand in a session of its own, since extract_parasitics leaves that session's wires unannotated.
    set spef $build_dir/${stage}_$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/$stage.odb]} {
      fatal "$spef is missing or older than $stage.odb, so run flow/lib/extract.tcl with STAGE=$stage first"
    }
    read_spef $spef
  }
  default { fatal "unknown PARASITICS $::env(PARASITICS)" }
}

set report $report_dir/${stage}_${mode}_$corner.rpt
close [open $report w]
foreach command [list \
  [list report_worst_slack -$delay -digits 4] \
  [list report_tns -$delay -digits 4] \
  [list report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout}] \
  [list report_checks -path_delay $delay -group_path_count 20 -format end]] {
  tee -file $report -append -quiet $command
}
if {$corner eq "slow"} {
  tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# summary line for the stage table
tee -variable wns -quiet [list report_worst_slack -$delay -digits 4]
tee -variable tns -quiet [list report_tns -$delay -digits 4]
set summary [format "%s %s %s %s WNS %s ns TNS %s ns" $stage $mode $corner $check [lindex $wns end] [lindex $tns end]]
set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
if {$worst ne ""} {
  append summary [format " worst %s -> %s" [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}
set file [open $report_dir/${stage}_${mode}_$corner.summary w]
puts $file $summary
close $file
puts $summary
