source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set output $::env(OUTPUT)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views_$grade"}]

# Mode constraints for the top. Port budgets, loads, drivers, clocks at ports and derates are kept as they are.
# Inner clocks and everything that names inner pins, cells or nets are dropped. The block's up_clk_out is replaced
# by the hand-off constraints of the mode.
proc read_top_constraints {path top_sdc} {
  if {[catch {open $path} file]} {
    fatal "cannot read $path"
  }
  set text [read $file]
  close $file
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set trimmed [string trim $command]
    set command ""
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      continue
    }
    regexp {^\S+} $trimmed word
    switch -- $word {
      set - switch {
        uplevel #0 $trimmed
      }
      source {
        read_top_constraints [lindex $trimmed 1] $top_sdc
      }
      create_generated_clock {
        if {[regexp {\-name up_clk_out\M} $trimmed]} {
          if {$top_sdc eq ""} {
            fatal "$path creates up_clk_out, and the views have no top constraints for mode $::mode"
          }
          uplevel #0 [list source $top_sdc]
        }
      }
      set_disable_timing {
      }
      create_clock - set_clock_uncertainty - set_case_analysis - set_input_delay - set_output_delay -
      set_driving_cell - set_load - set_max_capacitance - set_max_transition - set_max_delay - set_min_delay -
      set_false_path - set_multicycle_path - set_timing_derate {
        if {[regexp {get_pins|get_cells|get_nets} $trimmed]} {
          continue
        }
        while {[regsub {(\{[^{}]*)\mup_clk\M(?!_)\s*([^{}]*\})} $trimmed {\1\2} trimmed]} {
        }
        if {[regexp {\mup_clk\M(?!_)} $trimmed]} {
          continue
        }
        uplevel #0 $trimmed
      }
      default {
        fatal "$path: cannot carry '$word' to the top"
      }
    }
  }
}

# small top: the model cell with every port wired to a top port
proc write_top {model path} {
  set file [open $model]
  set text [read $file]
  close $file
  set widths {}
  foreach {match type from to} [regexp -all -inline \
      {type \("([^"]+)"\) \{\s*base_type : array;\s*data_type : bit;\s*bit_width : \d+;\s*bit_from : (\d+);\s*bit_to : (\d+);} $text] {
    dict set widths $type "\[$from:$to\] "
  }
  set names {}
  set declarations {}
  set connections {}
  foreach {match name body} [regexp -all -inline {(?:bus|pin)\("([^"\[]+)"\) \{([^{}]*?direction : \w+;)} $text] {
    regexp {direction : (\w+);} $body -> direction
    set range ""
    if {[regexp {bus_type : (\S+);} $body -> type]} {
      if {![dict exists $widths $type]} {
        fatal "$model: bus $name has no type $type"
      }
      set range [dict get $widths $type]
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  if {[llength $declarations] == 0} {
    fatal "$model: no pins"
  }
  set file [open $path w]
  puts $file "module kasos_efc_top ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  kasos_efc u_kasos_efc (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
}

if {$side eq "block"} {
  load_stage $build_dir/6_final.odb $corner
  source $platform/setRC.tcl
  read_mode_constraints $sdc_dir/$mode.sdc
  set_propagated_clock [all_clocks]
  set spef [expr {$corner eq "typ" ? "$build_dir/6_final.spef" : "$build_dir/6_final_$corner.spef"}]
  if {![file exists $spef]} {
    fatal "no parasitics for the $corner corner: $spef"
  }
  read_spef $spef
} else {
  set late $views_dir/${design}_${mode}_$corner.lib
  set early $views_dir/${design}_${mode}_${corner}_min.lib
  foreach view [list $late $early $views_dir/$design.lef] {
    if {![file exists $view]} {
      fatal "no view $view"
    }
  }
  set_thread_count $threads
  read_lef $tech_lef
  read_lef $views_dir/$design.lef
  define_corners $corner
  # the board driver of the port budgets
  read_liberty -corner $corner [lindex [dict get $corner_libs $corner] 0]
  read_liberty -corner $corner -max $late
  read_liberty -corner $corner -min $early
  set top [file rootname $output].v
  write_top $late $top
  read_verilog $top
  link_design kasos_efc_top
  set top_sdc $views_dir/${design}_${mode}_top.sdc
  read_top_constraints $sdc_dir/$mode.sdc [expr {[file exists $top_sdc] ? $top_sdc : ""}]
  set_propagated_clock [all_clocks]
  # the model's arcs carry the block's derates already, so only the board drivers are derated here
  foreach derate {-early -late} {
    set_timing_derate $derate 1.0 -cell_delay [get_cells u_kasos_efc]
  }
}

# worst setup and hold slack of the paths from each input and to each output, clock ports aside
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set file [open $output w]
puts $file "# speed grade $grade"
puts $file "port\tdirection\tsetup\thold"
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  if {$port in $clock_ports} {
    continue
  }
  set direction [expr {[llength [get_ports $port -filter "direction == input"]] ? "input" : "output"}]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths $through [get_ports $port] -path_delay $delay -group_path_count 1 \
      -sort_by_slack] 0]
    lappend slacks [expr {$path eq "" ? "" : [format %.4f [get_property $path slack]]}]
  }
  puts $file [join [list $port $direction {*}$slacks] \t]
}
close $file
puts "$side $mode $corner at speed grade $grade: port slacks in $output"
