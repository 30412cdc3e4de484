source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

# one mode at one corner, as sign-off times them: with both corners loaded a divided clock's latency mixes them
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set check $::env(CHECK)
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
# placement estimates at the placement and clock stages; the finished database is timed on the extracted corner
# file, as the stage reports and sign-off time it
switch [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}] {
  placement { estimate_parasitics -placement }
  extraction {
    set spef $build_dir/${stage}_$corner.spef
    if {![file exists $spef]} {
      fatal "no $spef, so run flow/lib/extract.tcl with STAGE=$stage first"
    }
    read_spef $spef
  }
  default { fatal "unknown PARASITICS $::env(PARASITICS)" }
}

# classes, first match wins: name, endpoint pattern, startpoint pattern
set classes {}
for {set lane 0} {$lane < 10} {incr lane} {
  lappend classes [list sram_read_$lane "u_event_builder.g_lane\\\[$lane\\\].u_queue.read_data\\\[*\\\]_reg/D" \
    "u_event_builder.g_lane\\\[$lane\\\].u_queue.u_ram.u_macro/*"]
}
lappend classes [list sram_issue "u_event_builder.g_lane\\\[*\\\].u_queue.u_ram.u_macro/*" *]
for {set lane 0} {$lane < 8} {incr lane} {
  lappend classes [list uplink_register_$lane "u_uplink_serializer.up_data\\\[$lane\\\]_reg/D" *]
  lappend classes [list uplink_port_$lane "up_data\\\[$lane\\\]" *]
}
lappend classes {reset_recovery */RESET_B *}
lappend classes {gate_enable */GATE *}
lappend classes {merge_node "u_event_builder.g_node\\\[*\\\].u_node.*" *}
foreach register {checked_match checked_valid late_match later_match} {
  lappend classes [list tag_compare "u_event_builder.g_lane\\\[*\\\].u_reader.$register*" *]
}
lappend classes {register_read "read_data\\\[*\\\]_reg/D" *}
lappend classes {other * *}

proc class_of {start end} {
  foreach class $::classes {
    lassign $class name end_pattern start_pattern
    if {[string match $end_pattern $end] && [string match $start_pattern $start]} {
      return $name
    }
  }
}

# every endpoint's worst path
set delay [expr {$check eq "setup" ? "max" : "min"}]
set path_ends [find_timing_paths -path_delay $delay -slack_max 1e30 -group_path_count 10000000 -endpoint_path_count 1 \
  -sort_by_slack]
set endpoints [dict create]
set failing [dict create]
set worst [dict create]
set other_failing {}
foreach path_end $path_ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set class [class_of $start $end]
  dict incr endpoints $class
  if {![dict exists $failing $class]} {
    dict set failing $class 0
  }
  if {$slack < 0} {
    dict incr failing $class
    if {$class eq "other"} {
      lappend other_failing [format "%.4f %s -> %s" $slack $start $end]
    }
  }
  if {![dict exists $worst $class]} {
    dict set worst $class [list [get_property $path_end startpoint] [get_property $path_end endpoint] $slack $start $end]
  }
}
puts "$stage $mode $corner $check: [llength $path_ends] endpoints, [tcl::mathop::+ {*}[dict values $failing]] failing"

# The worst path of each class, expanded with its clocks. Its figures: the launch clock's arrival at the startpoint's
# clock pin, the startpoint's own delay, the rest of the data path, the capture clock's latency at the endpoint's
# clock pin, the library check time, the uncertainty and the pessimism removed.
set details [open $::env(OUTPUT).paths w]
set table [open $::env(OUTPUT) w]
puts $table [join {stage mode corner check class endpoints failing worst_slack start end launch_clock start_delay
  path_delay data_arrival capture_clock check_time uncertainty crpr} "\t"]
foreach name [lsort -unique [lmap class $classes {lindex $class 0}]] {
  if {![dict exists $worst $name]} {
    puts $table [join [list $stage $mode $corner $check $name 0 0 - - - - - - - - - - -] "\t"]
    continue
  }
  lassign [dict get $worst $name] start_pin end_pin slack start end
  # a port or a macro pin is not taken as a -through point everywhere, so the path is named by -from in that case
  if {[catch {tee -variable text -quiet [list report_checks -path_delay $delay -through $start_pin -to $end_pin \
        -format full_clock_expanded -digits 4]}]} {
    tee -variable text -quiet [list report_checks -path_delay $delay -from $start_pin -to $end_pin -format full_clock_expanded \
      -digits 4]
  }
  puts $details "## $name"
  puts $details $text
  set section launch
  set previous ""
  set launch_clock -
  set start_delay -
  set start_time -
  set arrival -
  set edge -
  set capture_clock -
  set check_time -
  set uncertainty 0
  set crpr 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> increment time pin]} {
      if {$section eq "launch"} {
        if {$pin eq $start && $start_delay eq "-"} {
          set start_delay $increment
          set start_time $time
          if {$previous ne ""} {
            set launch_clock [lindex $previous 1]
          }
        }
        set previous [list $increment $time $pin]
      } elseif {$section eq "capture" && $edge ne "-"} {
        # the last pin of the capture clock path is the endpoint's clock pin, or the port of a forwarded clock
        set capture_clock [format %.4f [expr {$time - $edge}]]
      }
    } elseif {$section eq "launch" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
      set arrival $time
      set section capture
    } elseif {$section eq "capture" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line \
                -> increment time]} {
      set edge $time
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (uncertainty|reconvergence pessimism)} $line -> increment time \
                kind]} {
      if {$kind eq "uncertainty"} {
        set uncertainty $increment
      } else {
        set crpr $increment
      }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library (setup|hold|recovery|removal) time} $line -> increment]} {
      set check_time $increment
    } elseif {$section eq "capture" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+output external delay} $line -> increment]} {
      set check_time $increment
    }
  }
  # an input port starts the path at its external delay, with no clock pin before it
  if {$launch_clock eq "-" && $start_time ne "-"} {
    set launch_clock [format %.4f [expr {$start_time - $start_delay}]]
  }
  set path_delay [expr {$arrival ne "-" && $start_time ne "-" ? [format %.4f [expr {$arrival - $start_time}]] : "-"}]
  puts $table [join [list $stage $mode $corner $check $name [dict get $endpoints $name] [dict get $failing $name] \
    [format %.4f $slack] $start $end $launch_clock $start_delay $path_delay $arrival $capture_clock $check_time \
    $uncertainty $crpr] "\t"]
}

# Each output register's input by its start: the bit counter, and the frame register that the counter selects from.
foreach lane {0 1 2 3 4 5 6 7} {
  foreach {start cells} {counter u_uplink_serializer.bit_index* frame u_uplink_serializer.frame*} {
    set path_end ""
    set registers [get_cells -quiet $cells]
    if {[llength $registers] > 0} {
      set path_end [lindex [find_timing_paths -path_delay $delay -from $registers \
        -to [get_pins "u_uplink_serializer.up_data\\\[$lane\\\]_reg/D"] -group_path_count 1] 0]
    }
    if {$path_end eq ""} {
      puts $table [join [list $stage $mode $corner $check uplink_register_${lane}_from_$start 0 0 - - - - - - - - - - -] "\t"]
      continue
    }
    set slack [get_property $path_end slack]
    puts $table [join [list $stage $mode $corner $check uplink_register_${lane}_from_$start 1 [expr {$slack < 0}] \
      [format %.4f $slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] - - - - - - - -] "\t"]
  }
}
close $table
puts $details "## other failing endpoints"
puts $details [join $other_failing "\n"]
close $details
puts "wrote $::env(OUTPUT)"
