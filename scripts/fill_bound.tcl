source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

set bound_dir $::env(BOUND_DIR)

switch $::env(STEP) {
  insert {
    # The fill goes in as special wiring of VSS, because extraction passes over dbFill shapes. Grounded fill is
    # the upper bound of the load that floating fill puts on a wire.
    read_db $build_dir/6_final.odb
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {[$block getDbUnitsPerMicron] != 1000} {
      fatal "the fill boxes are in nanometres, the database has [$block getDbUnitsPerMicron] units per micron"
    }
    set ground [$block findNet VSS]
    if {$ground eq "NULL"} {
      fatal "no VSS net"
    }
    set wire [odb::dbSWire_create $ground ROUTED]
    set file [open $bound_dir/fill.txt]
    set count 0
    while {[gets $file line] >= 0} {
      if {[llength $line] != 5 || ![string is integer -strict [lindex $line 4]]} {
        fatal "cannot read fill line '$line'"
      }
      lassign $line name x1 y1 x2 y2
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        fatal "no layer $name"
      }
      odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 NONE
      incr count
    }
    close $file
    if {$count == 0} {
      fatal "no fill boxes in $bound_dir/fill.txt"
    }
    puts "added $count fill boxes to VSS"
    write_db $bound_dir/fill.odb
  }

  extract {
    # same commands and cut resistances as sign-off's parasitics step
    read_db $::env(DATABASE)
    foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
      [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $::env(SPEF)
  }

  time {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    load_stage $build_dir/6_final.odb $corner
    read_mode_constraints $sdc_dir/$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $::env(SPEF)

    set out [open $::env(OUTPUT) w]
    foreach side {max min} {
      puts $out [format "worst\t%s\t%.6f" $side [expr {[sta::worst_slack_cmd $side] * 1e9}]]
    }
    set paths [file rootname $::env(OUTPUT)].rpt
    report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 4 > $paths
    report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 4 >> $paths

    # Per net: the worst arc into its driver plus the worst wire arc to a load, and the slack at the driver.
    # The delays are the arcs' own, before derating.
    # A direction filter on the supply ports crashes the timer, so input ports are looked up by name.
    set inputs {}
    foreach port [all_inputs] {
      dict set inputs [get_full_name $port] $port
    }
    foreach net [get_nets -hierarchical *] {
      set outputs [get_pins -quiet -of_objects $net -filter "direction==output"]
      set drivers $outputs
      foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
        if {[dict exists $inputs [$bterm getName]]} {
          lappend drivers [dict get $inputs [$bterm getName]]
        }
      }
      if {[llength $drivers] == 0} {
        continue
      }
      set row {}
      foreach side {max min} {
        set cell {}
        set load {}
        set slack {}
        foreach driver $drivers {
          foreach edge [get_timing_edges -to $driver] {
            lappend cell [get_property $edge delay_${side}_rise] [get_property $edge delay_${side}_fall]
          }
          foreach edge [get_timing_edges -from $driver] {
            lappend load [get_property $edge delay_${side}_rise] [get_property $edge delay_${side}_fall]
          }
        }
        # a port's slack takes in the case analysis on it, so only cell outputs give one
        foreach driver $outputs {
          lappend slack [get_property $driver slack_$side]
        }
        set cell [lmap value $cell { if {[string is double -strict $value]} { set value } else continue }]
        set load [lmap value $load { if {[string is double -strict $value]} { set value } else continue }]
        set delay [expr {([llength $cell] ? [tcl::mathfunc::$side {*}$cell] : 0.0) \
          + ([llength $load] ? [tcl::mathfunc::$side {*}$load] : 0.0)}]
        set slack [lmap value $slack { if {[string is double -strict $value] && abs($value) < 1e6} { set value } else continue }]
        lappend row [format %.6f $delay] [expr {[llength $slack] ? [format %.6f [tcl::mathfunc::min {*}$slack]] : "-"}]
      }
      puts $out [join [concat net [list [get_full_name $net]] $row] \t]
    }
    close $out
    puts "wrote $::env(OUTPUT)"
  }

  default {
    fatal "unknown STEP $::env(STEP)"
  }
}
