# up_clk drives only the up_clk_out pad, since the serializer's registers take a gated clk_core, so it is no
# domain of its own; a register found on it or on any other clock outside the list fails the check
# Insertion from the pad: 3.5 ns for both clocks, and rx_clk at most 3.3 ns from release 3.0 on, which keeps 0.2 ns
# in hand for later metal changes (specification, Timing targets)
set limits [dict create \
  insertion_ns {clk_core 3.5 rx_clk 3.3} \
  skew_ns 0.7 \
  lane_skew_ns 0.5 \
  domains {clk_core rx_clk clk_bc sck} \
  lanes 10]

proc finish {ok} {
  puts [expr {$ok ? "CLOCKS PASS" : "CLOCKS FAIL"}]
  exit [expr {$ok ? 0 : 1}]
}

try {
  source flow/kasos_efc/setup.tcl
  source flow/lib/flow.tcl
  source scripts/stage_database.tcl
  proc fatal {message} {
    error $message
  }
  if {![info exists ::env(THREADS)]} {
    set threads 3
  }

  # slow corner, func mode, propagated clocks
  set stage [newest_stage 3_place]
  load_stage $build_dir/$stage.odb slow
  set ::clock_tree_built 1
  read_mode_constraints $sdc_dir/func.sdc
  set_propagated_clock [all_clocks]
  set parasitics [load_parasitics $stage]
  puts "database    $build_dir/$stage.odb ([stage_remark $stage])"
  puts "corner      slow 1.08 V 125 C, func constraints, propagated clocks, late arrivals with derates"
  puts "parasitics  $parasitics"
  if {$stage eq "3_place"} {
    puts "The placed database has no clock tree yet, so its figures are shown but not judged."
  }

  # Registers of the clock controllers and of the up_clk divider make the clocks and stand ahead of the
  # trees, so they are listed apart and not judged.
  set generator_prefixes [lmap prefix $scan_excluded { string cat $prefix . }]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {[string first / $name] > 0} {
        lappend generator_prefixes [regsub {\.[^.]*/[^/]*$} $name .]
      }
    }
  }

  # sinks of each domain: register and latch clock pins and the SRAM clock pins
  set sink_pins [all_registers -clock_pins]
  foreach sram [get_cells -filter "ref_name == $sram_master" *] {
    lappend sink_pins {*}[get_pins -of_objects $sram -filter "name == A_CLK || name == B_CLK"]
  }
  set arrivals [dict create]
  set generators [dict create]
  set clock_pin_of [dict create]
  set inverted [dict create]
  set rising_arrivals [dict create]
  set unclocked {}
  set spare_flops 0
  foreach pin $sink_pins {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    # A spare flop whose CLK is on its group's tie net stands off every tree and is not a sink. Once a metal-only
    # change wires it in, it is judged like any register.
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $clocks] == 0 && [string match {spare_g*_flop_*} [get_full_name [get_cells -of_objects $pin]]] &&
        $net ne "" && [regexp {^spare_g\d\d_(low|high)_\d+$} [get_full_name $net]]} {
      incr spare_flops
      continue
    }
    if {[llength $clocks] != 1} {
      lappend unclocked "$name ([llength $clocks] clocks)"
      continue
    }
    set clock [lindex $clocks 0]
    set domain [get_name $clock]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      lappend unclocked "$name (no arrival)"
      continue
    }
    # a pin behind an inverted clock takes its rising edge from the source's falling one
    set arrival $rise
    set falling [expr {$rise > $fall}]
    if {$falling} {
      set arrival [expr {$rise - [get_property $clock period] / 2.0}]
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    dict set clock_pin_of $instance [list $domain $arrival $name]
    set generator 0
    foreach prefix $generator_prefixes {
      if {[string match "$prefix*" $instance]} {
        set generator 1
      }
    }
    if {$generator} {
      dict lappend generators $domain $arrival
    } else {
      dict lappend arrivals $domain [list $arrival $name]
      if {$falling} {
        dict lappend inverted $domain $arrival
      } else {
        dict lappend rising_arrivals $domain $arrival
      }
    }
  }

  set ok 1
  if {[llength $unclocked] > 0} {
    set ok 0
    puts "[llength $unclocked] sinks without exactly one clock: [join [lrange $unclocked 0 9] {, }]"
  }

  # Insertion counts from the pad: the arrival at the pad cell's bond pin is taken off, since it is the delay of
  # the board's driver (set_driving_cell) into the pad's input, outside the chip. It is printed beside.
  set pad_arrival [dict create]
  foreach domain [dict keys [dict get $limits insertion_ns]] {
    set pad_pin [get_pins -quiet u_pad_$domain/pad]
    set value [expr {$pad_pin eq "" ? "" : [get_property $pad_pin arrival_max_rise]}]
    if {![string is double -strict $value]} {
      error "no arrival at the pad u_pad_$domain/pad"
    }
    dict set pad_arrival $domain $value
  }

  # per domain
  puts ""
  puts "min_ns and max_ns from the clock's source with the board driver; insertion_ns from the pad's bond pin"
  dict for {domain value} $pad_arrival {
    puts [format "%s arrives at its pad at %.3f ns (board driver into the pad input)" $domain $value]
  }
  puts [format "%-14s %6s %8s %8s %8s %12s %10s %10s  %s" domain sinks min_ns max_ns skew_ns insertion_ns max_limit skew_limit result]
  set latest_sinks {}
  foreach domain [dict get $limits domains] {
    if {![dict exists $arrivals $domain]} {
      puts [format "%-14s %6d %8s %8s %8s %12s %10s %10s  %s" $domain 0 - - - - - [dict get $limits skew_ns] "FAIL no sinks"]
      set ok 0
      continue
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $domain]]
    set low [lindex $sorted 0 0]
    set high [lindex $sorted end 0]
    set skew [expr {$high - $low}]
    set insertion_limit -
    set good [expr {$skew <= [dict get $limits skew_ns]}]
    set insertion -
    if {[dict exists $limits insertion_ns $domain]} {
      set insertion_limit [dict get $limits insertion_ns $domain]
      set insertion [format %.3f [expr {$high - [dict get $pad_arrival $domain]}]]
      set good [expr {$good && $insertion <= $insertion_limit}]
    }
    if {!$good} {
      set ok 0
    }
    puts [format "%-14s %6d %8.3f %8.3f %8.3f %12s %10s %10s  %s" $domain [llength $sorted] $low $high $skew \
      $insertion $insertion_limit [dict get $limits skew_ns] [expr {$good ? "ok" : "FAIL"}]]
    lappend latest_sinks [format "%-9s earliest %s, latest %s" $domain [lindex $sorted 0 1] [lindex $sorted end 1]]
  }

  foreach domain [dict keys $arrivals] {
    if {$domain ni [dict get $limits domains]} {
      set ok 0
      puts [format "%-14s %6d %8s %8s %8s %12s %10s %10s  %s" $domain [llength [dict get $arrivals $domain]] - - - - - - \
        "FAIL sinks on a clock that is not a domain"]
    }
  }

  # lane capture registers, found as the only register each lane input reaches
  set lane_arrivals {}
  set lane_problems {}
  for {set lane 0} {$lane < [dict get $limits lanes]} {incr lane} {
    set port [get_ports lane_in\[$lane\]]
    if {$port eq ""} {
      lappend lane_problems "no port lane_in\[$lane\]"
      continue
    }
    set endpoints {}
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
      lappend endpoints [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
    set endpoints [lsort -unique $endpoints]
    if {[llength $endpoints] != 1 || ![dict exists $clock_pin_of [lindex $endpoints 0]]} {
      lappend lane_problems "lane_in\[$lane\] reaches [llength $endpoints] registers ([join $endpoints {, }])"
      continue
    }
    lassign [dict get $clock_pin_of [lindex $endpoints 0]] domain arrival name
    if {$domain ne "rx_clk"} {
      lappend lane_problems "$name is on $domain"
    }
    lappend lane_arrivals [list $arrival $name]
  }
  if {[llength $lane_problems] > 0 || [llength $lane_arrivals] != [dict get $limits lanes]} {
    set ok 0
    puts [format "%-14s %6d %8s %8s %8s %12s %10s %10s  %s" "lane capture" [llength $lane_arrivals] - - - - - \
      [dict get $limits lane_skew_ns] "FAIL [join $lane_problems {, }]"]
  } else {
    set sorted [lsort -real -index 0 $lane_arrivals]
    set skew [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
    set good [expr {$skew <= [dict get $limits lane_skew_ns]}]
    if {!$good} {
      set ok 0
    }
    puts [format "%-14s %6d %8.3f %8.3f %8.3f %12s %10s %10s  %s" "lane capture" [llength $sorted] [lindex $sorted 0 0] \
      [lindex $sorted end 0] $skew - - [dict get $limits lane_skew_ns] [expr {$good ? "ok" : "FAIL"}]]
    lappend latest_sinks [format "%-9s earliest %s, latest %s" lanes [lindex $sorted 0 1] [lindex $sorted end 1]]
  }

  puts ""
  foreach line $latest_sinks {
    puts $line
  }
  dict for {domain values} $inverted {
    set values [lsort -real $values]
    set rising [lsort -real [dict get $rising_arrivals $domain]]
    puts [format "sinks on the falling edge of %s, included: %d at %.3f to %.3f ns; the rising-edge sinks alone span %.3f to %.3f ns" \
      $domain [llength $values] [lindex $values 0] [lindex $values end] [lindex $rising 0] [lindex $rising end]]
  }
  if {$spare_flops > 0} {
    puts "spare flops without a clock, not judged: $spare_flops"
  }
  dict for {domain values} $generators {
    set values [lsort -real $values]
    puts [format "clock generator registers on %s, not judged: %d at %.3f to %.3f ns" $domain [llength $values] \
      [lindex $values 0] [lindex $values end]]
  }
  finish [expr {$ok && $stage ne "3_place"}]
} on error {message} {
  puts "cannot measure: $message"
  finish 0
}
