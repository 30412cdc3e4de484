source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set report_dir $build_dir/reports
file mkdir $report_dir

load_stage $build_dir/$stage.odb
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set ::clock_tree_built [expr {[info exists ::env(CLOCKS_PROPAGATED)] && $::env(CLOCKS_PROPAGATED)}]
read_mode_constraints $sdc_dir/$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
}
check_constrained $mode $report_dir/${stage}_${mode}_unconstrained.rpt
switch [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}] {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    # extract_parasitics leaves the wires of this session unannotated, so extraction runs in a session of its
    # own (flow/lib/extract.tcl) and each corner reads its own SPEF here
    set spefs [lmap corner $flow_corners { string cat $build_dir/$stage [expr {$corner eq "typ" ? "" : "_$corner"}] .spef }]
    foreach spef $spefs {
      if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/$stage.odb]} {
        exec env STAGE=$stage openroad -no_init -exit flow/lib/extract.tcl > $build_dir/${stage}_extract_$mode.log 2>@ stderr
        break
      }
    }
    foreach corner $flow_corners spef $spefs {
      read_spef -corner $corner $spef
    }
  }
  default { fatal "unknown PARASITICS $::env(PARASITICS)" }
}

set report $report_dir/${stage}_${mode}.rpt
close [open $report w]
foreach command {
  {report_worst_slack -max}
  {report_tns -max}
  {report_worst_slack -min}
  {report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout}}
  {report_checks -path_delay max -scenes slow -group_path_count 20 -format end}
  {report_checks -path_delay min -scenes fast -group_path_count 5 -format end}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $report -append -quiet $command
}

# summary line for the stage table
tee -variable wns -quiet {report_worst_slack -max}
tee -variable tns -quiet {report_tns -max}
set summary [format "%s %s WNS %s ns TNS %s ns" $stage $mode [lindex $wns end] [lindex $tns end]]
set worst [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
if {$worst ne ""} {
  append summary [format " worst %s -> %s" [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}
set file [open $report_dir/${stage}_${mode}.summary w]
puts $file $summary
close $file
puts $summary
