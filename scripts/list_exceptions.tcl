source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set sdc $sdc_dir/$mode.sdc

# The exception commands are recorded with their file and line while the constraints are read, so that each one is
# counted with its own -from and -to lists and the listing follows the constraint files as they change.
set exceptions {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_case_analysis
  set_disable_timing} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set where [file tail [info script]]
    if {[info exists ::sta::include_line] && $where eq [file tail $::sdc]} {
      append where : $::sta::include_line
    }
    lappend ::exceptions [list $where COMMAND $args]
    # eval, because the timer reads the command text of each caller as a list to find the file line
    eval [linsert $args 0 sdc_COMMAND]
  }]
}

load_stage $build_dir/$stage.odb slow
read_mode_constraints $sdc
set_propagated_clock [all_clocks]
puts "database $build_dir/$stage.odb, mode $mode, slow corner, no parasitics"

proc endpoints_of {path_ends} {
  set pins [dict create]
  foreach path_end $path_ends {
    dict set pins [get_full_name [$path_end pin]] 1
  }
  return [dict keys $pins]
}

proc is_port {name} {
  return [expr {[string first / $name] < 0}]
}

proc start_of {path_end} {
  return [get_full_name [get_property $path_end startpoint]]
}

# pin or port name without instance and bus index
proc kind_of {name} {
  return [regsub {\[\d+\]$} [lindex [split $name /] end] {}]
}

proc kinds_of {names} {
  set kinds [dict create]
  foreach name $names {
    dict incr kinds [kind_of $name]
  }
  return [join [lmap {kind count} $kinds { string cat $kind " " $count }] {, }]
}

# timed endpoints
# A search frees the path ends of the search before it, so each list is used up at once.
set timed [dict create]
foreach pin [endpoints_of [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]] {
  dict set timed $pin 1
}
set hold_timed [endpoints_of [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]]
puts "timed endpoints: setup [dict size $timed], hold [llength $hold_timed]"

set unconstrained 0
foreach path_end [find_timing_paths -path_delay min_max -unconstrained -group_path_count 1000000 \
  -endpoint_path_count 1] {
  if {[$path_end is_unconstrained]} {
    incr unconstrained
  }
}
puts "unconstrained endpoints: $unconstrained"
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops

# path exceptions
# A false hold path is counted on the setup paths between the same points, since the timer reports no path that it
# cuts. An endpoint that several commands reach is counted under each of them.
set excepted [dict create]
set total 0
foreach entry $exceptions {
  lassign $entry where command arguments
  if {$command eq "set_clock_groups"} {
    puts [format "%-16s %-15s not counted" $where $command]
  }
  if {$command ni {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
    continue
  }
  set points {}
  foreach key {-from -to -through} {
    set index [lsearch -exact $arguments $key]
    if {$index >= 0} {
      lappend points $key [lindex $arguments $index+1]
    }
  }
  set bounded 0
  set from_registers 0
  set pins [dict create]
  foreach path_end [find_timing_paths -path_delay max {*}$points -group_path_count 1000000 -endpoint_path_count 1] {
    dict set pins [get_full_name [$path_end pin]] 1
    if {[$path_end is_path_delay]} {
      incr bounded
    }
    if {![is_port [start_of $path_end]]} {
      incr from_registers
    }
  }
  set pins [dict keys $pins]
  foreach pin $pins {
    dict set excepted $pin 1
  }
  incr total [llength $pins]
  set line [format "%-16s %-15s endpoints %5d, from registers %5d, under a max delay %5d" $where $command \
    [llength $pins] $from_registers $bounded]
  if {"-hold" in $arguments} {
    append line ", hold paths left " [llength [find_timing_paths -path_delay min {*}$points -group_path_count 1000000]]
  }
  puts $line
  puts "  [kinds_of $pins]"
}
puts "endpoints under a path exception: $total by command, [dict size $excepted] distinct"

# register pins
# Every register data and reset pin is timed or held by a constant, and any other is listed.
set pins [dict create]
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
  dict set pins [get_full_name $pin] $pin
}
set kinds [dict create]
dict for {name pin} $pins {
  set kind [kind_of $name]
  if {[dict exists $timed $name]} {
    dict incr kinds "$kind timed"
  } elseif {[sta::pin_sim_logic_value $pin] ne "X"} {
    dict incr kinds "$kind constant"
    if {$kind in {D RESET_B}} {
      puts "  constant [sta::pin_sim_logic_value $pin] $name"
    }
  } else {
    dict incr kinds "$kind untimed"
    puts "  untimed $name"
  }
}
puts "register pins: [dict size $pins]"
foreach kind [lsort [dict keys $kinds]] {
  puts "  $kind [dict get $kinds $kind]"
}

# paths inside each clock
# A path from a register to a register of the same clock must be an ordinary check, never a max delay.
foreach clock [all_clocks] {
  set own 0
  set ports 0
  set bounded 0
  foreach path_end [find_timing_paths -path_delay max -from $clock -to $clock -group_path_count 1000000 \
    -endpoint_path_count 1] {
    if {[is_port [start_of $path_end]]} {
      incr ports
    } elseif {[$path_end is_path_delay] || [$path_end is_unconstrained]} {
      incr bounded
      puts "  [get_name $clock] excepted [start_of $path_end] -> [get_full_name [$path_end pin]]"
    } else {
      incr own
    }
  }
  set own_hold 0
  foreach path_end [find_timing_paths -path_delay min -from $clock -to $clock -group_path_count 1000000 \
    -endpoint_path_count 1] {
    if {![is_port [start_of $path_end]]} {
      incr own_hold
    }
  }
  puts [format "clock %-10s endpoints from its own registers: setup %5d, hold %5d, excepted %d; from ports %d" \
    [get_name $clock] $own $own_hold $bounded $ports]
}

# case analysis and disabled arcs
# Each is undone at the end, last first, to count the endpoints that it holds at a constant and the registers that
# it keeps off a clock.
proc constant_endpoints {} {
  # a search brings the constants up to date
  find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1
  set names {}
  foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] \
    [lmap port [all_outputs] { sta::get_port_pin $port }]] {
    if {[sta::pin_sim_logic_value $pin] ne "X"} {
      lappend names [get_full_name $pin]
    }
  }
  return [lsort -unique $names]
}

proc register_clocks {} {
  set pairs {}
  foreach clock [all_clocks] {
    foreach register [all_registers -clock $clock -cells] {
      lappend pairs [list [get_full_name $register] [get_name $clock]]
    }
  }
  return [lsort -unique $pairs]
}

set constants [constant_endpoints]
set clocking [register_clocks]
puts "register pins and outputs held constant: [llength $constants]"
foreach entry [lreverse $exceptions] {
  lassign $entry where command arguments
  if {$command eq "set_case_analysis"} {
    unset_case_analysis [lindex $arguments 1]
    set now [constant_endpoints]
    set still [dict create {*}[concat {*}[lmap name $now { list $name 1 }]]]
    set freed [lmap name $constants { expr {[dict exists $still $name] ? [continue] : $name} }]
    puts [format "%-16s %-17s %-9s frees %5d endpoints: %s" $where $command [get_full_name [lindex $arguments 1]] \
      [llength $freed] [kinds_of $freed]]
    foreach name $freed {
      if {[kind_of $name] ne "SCE"} {
        puts "  $name"
      }
    }
    set constants $now
  } elseif {$command eq "set_disable_timing"} {
    unset_disable_timing {*}$arguments
    set now [register_clocks]
    set before [dict create {*}[concat {*}[lmap pair $clocking { list $pair 1 }]]]
    set added [lmap pair $now { expr {[dict exists $before $pair] ? [continue] : $pair} }]
    set registers [lsort -unique [lmap pair $added { lindex $pair 0 }]]
    set clocks [lsort -unique [lmap pair $added { lindex $pair 1 }]]
    puts [format "%-16s %-17s %d cells, %d registers would also be clocked by %s" $where $command \
      [llength [lindex $arguments end]] [llength $registers] [join $clocks {, }]]
    set clocking $now
  }
}
