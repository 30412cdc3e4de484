source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views_$grade"}]
file mkdir $views_dir

# one mode at one corner, as sign-off times the final database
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
set model_environment $build_dir/7_views_${grade}_${mode}_${corner}_environment.tcl
set file [open $model_environment w]
puts $file [join $kept \n]
close $file
set mode_file [open $sdc_dir/$mode.sdc]
set constraints [read $mode_file]
close $mode_file
set sources [regsub -all -line {^source \S*environment\.tcl$} $constraints "source $model_environment" constraints]
if {$sources != 1} {
  fatal "$sdc_dir/$mode.sdc: expected one line sourcing environment.tcl"
}
set model_sdc $build_dir/7_views_${grade}_${mode}_${corner}.sdc
set file [open $model_sdc w]
puts -nonewline $file $constraints
close $file
read_mode_constraints $model_sdc
set_propagated_clock [all_clocks]

# the extraction writes the typical SPEF and one for each of the other corners
set spef [expr {$corner eq "typ" ? "$build_dir/6_final.spef" : "$build_dir/6_final_$corner.spef"}]
if {![file exists $spef]} {
  fatal "no parasitics for the $corner corner: $spef"
}
read_spef $spef
report_worst_slack -max
report_worst_slack -min

# up_data is launched by clk_core (the serializer's gated branch) and captured at up_clk_out, whose clock comes
# from clk_core through the divider. The block credits the clock path that the two share, from the clk_core port to
# the point where the serializer's branch and the divider's branch part, as its reconvergence pessimism. The top
# credits only the board driver ahead of the clk_core pin and cannot see the rest inside two arcs, so the rest is
# shared between them at the midpoint of each arc's early and late delay: half of it is added to the early arrival
# and taken off the late one, both on the up_clk_out arcs and on the up_data arcs launched by clk_core. The credit
# is read from the block's own setup and hold checks at every port captured by up_clk_out, which must agree. It is
# read here, before up_clk_out is deleted, with the environment that has no board driver, so that it is the rest
# alone (the top adds the driver's share itself).
proc reconvergence_credit {port check} {
  tee -variable report -quiet [list report_checks -to [get_ports $port] -path_delay $check \
    -format full_clock_expanded -digits 6]
  if {![regexp {clock up_clk_out \((rise|fall) edge\)} $report]} {
    return ""
  }
  if {![regexp {\n\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $report -> value]} {
    return 0.0
  }
  return [expr {abs($value)}]
}
set outputs_all [lmap port [all_outputs] {get_full_name $port}]
set credit ""
set captured {}
if {[llength [get_clocks -quiet up_clk]] > 0} {
  set credits {}
  foreach port $outputs_all {
    foreach check {max min} {
      set value [reconvergence_credit $port $check]
      if {$value ne ""} {
        lappend credits $value
        if {$port ni $captured} {
          lappend captured $port
        }
      }
    }
  }
  if {[llength $credits] == 0} {
    fatal "no port is captured by up_clk_out"
  }
  set credits [lsort -real $credits]
  if {[lindex $credits end] - [lindex $credits 0] > 0.002} {
    fatal "the reconvergence credits at the up_clk_out ports differ: [lindex $credits 0] to [lindex $credits end] ns"
  }
  set credit [lindex $credits 0]
  puts [format "up_clk_out ports %s: reconvergence pessimism without the board driver %.4f ns" [join $captured " "] \
    $credit]
}

# up_clk_out is a generated clock on an output port, which the model writer would turn into an arc from the port
# to itself. It is deleted here, and the top's own constraints create it again at the model's pin.
if {[llength [get_clocks -quiet up_clk_out]] > 0} {
  delete_generated_clock [get_clocks up_clk_out]
}
set raw_model $build_dir/7_views_${grade}_${mode}_${corner}_raw.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $raw_model

# The model writer gives outputs only their latest arrival, and only from clocks defined on ports, so up_data and
# up_clk_out get no arc. It computes the inputs' setup and hold arcs without the derates and from an ideal edge at
# the port, while the pads' delay depends on the board driver's edge. Every arc is therefore measured below in the
# block's own timing, with the board driver and the derates, less the driver's own delay, since the top adds its
# driver again. The results go into a late and an early library.

# arrivals at a pin by clock edge: clock, edge, then early and late arrival of the rising and falling transition
proc arrivals_at {pin} {
  tee -variable report -quiet [list report_arrival -digits 6 $pin]
  set found {}
  foreach line [split $report \n] {
    # unclocked arrivals, at constant ports, carry no clock name
    if {[string trim $line] eq "" || [regexp {^\s*r \S+ f \S+$} $line]} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock mark rise_early rise_late \
            fall_early fall_late]} {
      fatal "[get_full_name $pin]: cannot read the arrival line '$line'"
    }
    lappend found [list $clock [expr {$mark eq "^" ? "rise" : "fall"}] $rise_early $rise_late $fall_early $fall_late]
  }
  return $found
}

# waveform in seconds
proc edge_time {clock edge} {
  return [expr {[lindex [[get_clocks $clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]] * 1e9}]
}

# Each output arc is related to the port of its launching clock. Every edge of up_clk is an edge of clk_core at
# the port, a rising one where up_clk is divided by 2.
proc launch_port {clock edge} {
  set clock [get_clocks $clock]
  set period [get_property $clock period]
  if {[get_full_name $clock] eq "up_clk"} {
    set master [get_property [get_clocks clk_core] period]
    if {abs($period - 2 * $master) < 1e-6} {
      return [list clk_core rise]
    }
    if {abs($period - $master) > 1e-6} {
      fatal "up_clk period $period is neither that of clk_core nor twice it"
    }
    return [list clk_core $edge]
  }
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![[lindex $sources 0] is_top_level_port]} {
    fatal "clock [get_full_name $clock] is not defined on a port"
  }
  return [list [get_full_name [lindex $sources 0]] $edge]
}

# worst slack of the paths behind each setup and hold arc (port, related clock port, check, clock edge, transition),
# whether a path delay bound sets it, and its endpoint
proc check_slacks {clocks checks} {
  set slacks {}
  foreach key $checks {
    lassign $key port related check edge transition
    if {![dict exists $clocks $related]} {
      fatal "$port: the model relates a $check arc to $related, which carries no clock"
    }
    set paths [find_timing_paths -${transition}_from [get_ports $port] -${edge}_to [get_clocks [dict get $clocks $related]] \
      -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      fatal "$port: no path for the $related $check $edge $transition arc of the model"
    }
    set path [lindex $paths 0]
    dict set slacks $key [list [get_property $path slack] [$path is_path_delay] [get_property $path endpoint]]
  }
  return $slacks
}

# The port's own arrival leaves out the board driver, which the timer puts on the wire to the pad, so arrivals are
# read at the pad's bond pin.
proc pad_pin {port} {
  set pad [pad_of_port [[ord::get_db_block] findBTerm $port]]
  if {$pad eq ""} {
    fatal "$port: no pad cell on its net"
  }
  return [get_pins [$pad getName]/pad]
}

# arrival of each transition at each data input, early and late
proc input_arrivals {inputs} {
  set arrivals {}
  foreach port $inputs {
    set entries [arrivals_at [pad_pin $port]]
    if {[llength $entries] > 0} {
      lassign [lindex $entries 0] clock edge rise_early rise_late fall_early fall_late
      dict set arrivals $port [list $rise_early $rise_late $fall_early $fall_late]
    }
  }
  return $arrivals
}

set clocks {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] == 1 && [[lindex $sources 0] is_top_level_port]} {
    dict set clocks [get_full_name [lindex $sources 0]] [get_full_name $clock]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {![dict exists $clocks [get_full_name $port]]} {
    lappend inputs [get_full_name $port]
  }
}
set checks [lmap line [split [string trim [exec python3 scripts/model_outputs.py --checks $raw_model]] \n] {
  lrange $line 0 end
}]

# the model writer's conditions: nominal delays, no driver
foreach side {-early -late} {
  set_timing_derate $side 1.0 -cell_delay -net_delay
}
set nominal [check_slacks $clocks $checks]
set ideal [input_arrivals $inputs]

# the block's conditions: the full environment again, with the board driver and the derates
source $sdc_dir/environment.tcl
set derated [check_slacks $clocks $checks]
set driven [input_arrivals $inputs]

# board driver delay at each clock port, from the port to its pad: port edge -> early and late
set clock_drivers {}
dict for {port clock} $clocks {
  set at_port {}
  foreach entry [arrivals_at [sta::get_port_pin [get_ports $port]]] {
    dict set at_port [lrange $entry 0 1] [lrange $entry 2 end]
  }
  foreach entry [arrivals_at [pad_pin $port]] {
    lassign $entry name edge
    if {$name ne $clock || ![dict exists $at_port [list $name $edge]]} {
      continue
    }
    set column [expr {$edge eq "rise" ? 2 : 4}]
    lassign [lrange $entry $column [expr {$column + 1}]] early late
    lassign [lrange [dict get $at_port [list $name $edge]] [expr {$column - 2}] [expr {$column - 1}]] port_early port_late
    if {"---" in [list $early $late $port_early $port_late]} {
      continue
    }
    dict set clock_drivers "$port $edge" [list [expr {$early - $port_early}] [expr {$late - $port_late}]]
    puts [format "board driver at %s, %s edge: early %.4f, late %.4f ns" $port $edge [expr {$early - $port_early}] \
      [expr {$late - $port_late}]]
  }
}
proc clock_driver {port edge side} {
  global clock_drivers
  if {![dict exists $clock_drivers "$port $edge"]} {
    fatal "no arrival of the $edge edge at clock port $port"
  }
  return [lindex [dict get $clock_drivers "$port $edge"] [expr {$side eq "early" ? 0 : 1}]]
}

# Setup and hold arcs. The top's setup slack is a fixed budget less the arc, less the data driver, plus the clock
# driver, and its hold slack the budget less the arc, plus the data driver, less the clock driver. The model
# writer's arc gives the budget at nominal delay without drivers, so each arc is moved by the difference of the
# two slacks and by the block's driver delays.
#
# Paths under set_max_delay -ignore_clock_latency (rst_n, scan_in) leave the clock's insertion out, which the
# model writer's arc counts. Their arc is set instead to the bound that the top applies, less the pad's arrival
# and the block's slack: the delay from the pad to the register plus the register's setup time where the top
# applies the block's own bound.
#
# The model writer gives no arc to registers on up_clk, which it cannot relate to a port. Inputs reach them only
# under such bounds (rst_n, scan_in), so each gets a setup arc to clk_core as above, or the worse of the two
# where clk_core has one already. The top bounds the arc as it bounds the port's clk_core paths, so an up_clk bound
# that is longer (two core periods for rst_n in func) is taken off the arc.
set added {}
if {[llength [get_clocks -quiet up_clk]] > 0} {
  foreach port $inputs {
    foreach transition {rise fall} {
      set paths [find_timing_paths -${transition}_from [get_ports $port] -to [get_clocks up_clk] -path_delay max \
        -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        continue
      }
      set path [lindex $paths 0]
      if {![$path is_path_delay]} {
        fatal "$port: a setup check on up_clk that is not under a path delay bound"
      }
      set value [expr {([$path margin] + [$path data_arrival_time]) * 1e9}]
      set bound [expr {([$path data_required_time] + [$path margin]) * 1e9}]
      # a path object goes stale with the next search, so its figures are taken first
      set core_paths [find_timing_paths -${transition}_from [get_ports $port] -to [get_clocks clk_core] -path_delay max \
        -group_path_count 1 -sort_by_slack]
      # without clk_core paths the port's bound names no clock (scan_in), and the top applies it to the arc alike
      set core_bound $bound
      if {[llength $core_paths] > 0} {
        set core_path [lindex $core_paths 0]
        if {![$core_path is_path_delay]} {
          fatal "$port: a setup check on clk_core that is not under a path delay bound"
        }
        set core_bound [expr {([$core_path data_required_time] + [$core_path margin]) * 1e9}]
      }
      set pad_arrival [lindex [dict get $driven $port] [expr {$transition eq "rise" ? 1 : 3}]]
      dict set added [list $port clk_core setup rise $transition] [expr {$value - $pad_arrival - ($bound - $core_bound)}]
    }
  }
}

# A bound that names inner pins (scan_en into the controllers' synchronizers) cannot reach the top. Each bounded
# arc is therefore timed again with the bounds from its port to its endpoint taken out, as the top times it, and
# takes the port's own bound where one is left (three core periods in capture). Where none is (shift), the top
# would time the arc as a crossing from scan_clk with no common period, so the arc is left out and its slack goes
# to the launching edge's arc, which checks the arrival against the next scan_clk edge as the bound of one
# scan_clk period does. The output arcs below use no bound from an input port.
set top_bounds {}
set moved {}
set moved_slacks {}
foreach key $checks {
  lassign $key port related check edge transition
  lassign [dict get $derated $key] slack path_delay endpoint
  if {!$path_delay || $check ne "setup"} {
    continue
  }
  unset_path_exceptions -setup -from [get_ports $port] -to $endpoint
  set paths [find_timing_paths -${transition}_from [get_ports $port] -to $endpoint -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    fatal "$port: no path to [get_full_name $endpoint] once the bounds that name it are taken out"
  }
  set path [lindex $paths 0]
  if {[$path is_path_delay]} {
    dict set top_bounds $key [expr {([$path data_required_time] + [$path margin]) * 1e9}]
    continue
  }
  lassign [lindex [arrivals_at [pad_pin $port]] 0] clock launch_edge
  lassign [launch_port $clock $launch_edge] launch_related launch_related_edge
  set target [list $port $launch_related setup $launch_related_edge $transition]
  if {$target ni $checks} {
    fatal "$port: the $related setup arc has no bound at the top and no $launch_related arc to go to"
  }
  lappend moved $key
  if {![dict exists $moved_slacks $target] || $slack < [dict get $moved_slacks $target]} {
    dict set moved_slacks $target $slack
  }
  puts [format "%s: %s setup arc (%s) left out, its slack %.4f ns goes to the %s %s arc" $port $related $transition \
    $slack $launch_related $launch_related_edge]
}
foreach target [dict keys $moved_slacks] {
  if {$target in $moved} {
    fatal "[lindex $target 0]: the [lindex $target 1] setup arc takes the slack of another arc and is left out itself"
  }
}

set file [open $build_dir/7_views_${grade}_${mode}_${corner}_inputs.tsv w]
puts $file "port\trelated\tcheck\tedge\ttransition\tdata_driver\tclock_driver\tcorrection\tvalue\tsource"
foreach key $checks {
  lassign $key port related check edge transition
  if {![dict exists $ideal $port] || ![dict exists $driven $port]} {
    fatal "$port: no arrival to take its driver delay from"
  }
  set data_side [expr {$check eq "setup" ? "late" : "early"}]
  set column [expr {($transition eq "rise" ? 0 : 2) + ($data_side eq "early" ? 0 : 1)}]
  set data_driver [expr {[lindex [dict get $driven $port] $column] - [lindex [dict get $ideal $port] $column]}]
  set clock_side [expr {$check eq "setup" ? "early" : "late"}]
  set clock_delay [clock_driver $related $edge $clock_side]
  if {$key in $moved} {
    puts $file [join [concat $key 0 0 0 [list "" moved]] \t]
    continue
  }
  lassign [dict get $derated $key] slack path_delay
  if {[dict exists $moved_slacks $key]} {
    set slack [expr {min($slack, [dict get $moved_slacks $key])}]
  }
  set value ""
  if {$path_delay} {
    if {$check ne "setup"} {
      fatal "$port: a hold arc under a path delay bound"
    }
    set pad_arrival [lindex [dict get $driven $port] [expr {$transition eq "rise" ? 1 : 3}]]
    set value [expr {[dict get $top_bounds $key] - $slack - $pad_arrival}]
    if {[dict exists $added $key]} {
      set value [expr {max($value, [dict get $added $key])}]
      dict unset added $key
    }
    set value [format %.6f $value]
  } elseif {[dict exists $added $key]} {
    fatal "$port: a $related arc both under a path delay bound and not"
  }
  set shift [expr {[lindex [dict get $nominal $key] 0] - $slack}]
  if {$check eq "setup"} {
    set correction [expr {$shift - $data_driver + $clock_delay}]
  } else {
    set correction [expr {$shift + $data_driver - $clock_delay}]
  }
  puts $file [join [concat $key [format "%.6f %.6f %.6f" $data_driver $clock_delay $correction] [list $value model]] \t]
}
dict for {key value} $added {
  puts $file [join [concat $key 0 0 0 [format %.6f $value] added] \t]
}
close $file

# Clock-to-output arcs at each load of the model's table. An output bounded only by set_max_delay
# -ignore_clock_latency (scan_out in capture) is timed from its register's clock pin, so its arc leaves the
# launching clock's insertion out.
set loads {1.0 3.0 7.0 9.0 12.0 15.0}
set outputs [all_outputs]
set insertions {}
set bounded {}
foreach port $outputs {
  set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
  if {[llength $paths] == 0 || ![[lindex $paths 0] is_path_delay]} {
    continue
  }
  lappend bounded [get_full_name $port]
  set register [get_property [lindex $paths 0] startpoint]
  foreach entry [arrivals_at $register] {
    lassign $entry clock edge rise_early rise_late fall_early fall_late
    set offset [edge_time $clock $edge]
    lassign [expr {$edge eq "rise" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}] early late
    dict set insertions "[get_full_name $port] $clock $edge" [list [expr {$early - $offset}] [expr {$late - $offset}]]
  }
}
set file [open $build_dir/7_views_${grade}_${mode}_${corner}_outputs.tsv w]
puts $file "port\trelated\tedge\toutput\tload\tearly\tlate\tearly_slew\tlate_slew"
foreach load $loads {
  set_load $load $outputs
  foreach port $outputs {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach entry [arrivals_at $pin] {
      lassign $entry clock edge rise_early rise_late fall_early fall_late
      lassign [launch_port $clock $edge] related related_edge
      set offset [edge_time $clock $edge]
      set shift 0.0
      if {$clock eq "up_clk" || ($clock eq "clk_core" && $name in $captured)} {
        set shift [expr {$credit / 2.0}]
      }
      set early_driver [clock_driver $related $related_edge early]
      set late_driver [clock_driver $related $related_edge late]
      if {[dict exists $insertions "$name $clock $edge"]} {
        lassign [dict get $insertions "$name $clock $edge"] early_driver late_driver
      }
      foreach output {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
        if {$early eq "---" || $late eq "---"} {
          continue
        }
        set early [expr {$early - $offset - $early_driver + $shift}]
        set late [expr {$late - $offset - $late_driver - $shift}]
        # the latest arrival from any register without its clock's insertion, as the bound takes it
        if {$name in $bounded} {
          set paths [find_timing_paths -${output}_to $port -path_delay max -group_path_count 1]
          if {[llength $paths] == 0} {
            fatal "$name: no $output path under its path delay bound"
          }
          set late [expr {[[lindex $paths 0] data_arrival_time] * 1e9}]
        }
        puts $file [format "%s\t%s\t%s\t%s\t%.3f\t%.6f\t%.6f\t%.6f\t%.6f" $name $related $related_edge $output \
          $load $early $late [get_property $pin slew_min_$output] [get_property $pin slew_max_$output]]
      }
    }
  }
}
close $file

# The pads' input capacitance is smaller for the earliest timing than for the latest, while the model writer gives
# each input the latest only. The early library takes the early value, so that a board driver into the model is
# as fast as into the block's own port.
set file [open $build_dir/7_views_${grade}_${mode}_${corner}_loads.tsv w]
puts $file "port\tearly\tlate"
foreach port [all_inputs] {
  tee -variable net -quiet [list report_net -digits 6 [get_full_name $port]]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $net -> early late]} {
    fatal "[get_full_name $port]: no capacitance in the net report"
  }
  puts $file [join [list [get_full_name $port] $early [expr {$late eq "" ? $early : $late}]] \t]
}
close $file

# the grade in the first line of each library, so that the two sets cannot be mixed up
set core_period [get_property [get_clocks clk_core] period]
set title [format "%s in %s mode at the %s corner, speed grade %s: clk_core %.4f ns (%.2f MHz)" $design $mode $corner \
  $grade $core_period [expr {1000.0 / $core_period}]]
exec python3 scripts/model_outputs.py --header $title $raw_model $build_dir/7_views_${grade}_${mode}_${corner}_outputs.tsv \
  $build_dir/7_views_${grade}_${mode}_${corner}_inputs.tsv $build_dir/7_views_${grade}_${mode}_${corner}_loads.tsv \
  $views_dir/${design}_${mode}_$corner.lib $views_dir/${design}_${mode}_${corner}_min.lib >@ stdout 2>@ stderr
