source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

# one mode at one corner on the ECO database, with extracted parasitics; only what ECO 1 touched is mended
set mode $::env(MODE)
set corner $::env(CORNER)
set checks [split $::env(CHECKS) ,]
set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
exec env STAGE=$stage_in openroad -no_init -exit flow/lib/extract.tcl > $build_dir/${stage_in}_extract.log 2>@ stderr
load_stage $build_dir/$stage_in.odb $corner
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set ::clock_tree_built 1
read_mode_constraints $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/$stage_in.spef
puts "$mode at $corner, routed"
report_worst_slack -max
report_worst_slack -min

# what the ECO touched: its own cells and the pins that it moved to new nets
set touched [dict create]
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]] || [$inst getName] eq "u_register_file.clear_on_read_reg"} {
    dict set touched [$inst getName] 1
  }
}
proc touched_path {path} {
  global touched
  foreach point [get_property $path points] {
    set inst [get_full_name [get_property $point pin]]
    set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
    if {[dict exists $touched $inst]} {
      return 1
    }
  }
  return 0
}

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}
global_route -start_incremental
set count 0

# setup: the SPI read multiplexer, which the ECO extends, has weak drivers on long wires (a22oi_1 and o21ai_1 have
# no larger size), so each such driver on its worst paths gets a buffer beside it that takes its whole load
if {"setup" in $checks} {
  set drivers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -to [get_pins read_data*_reg/D]] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^sg13g2_(a22oi|o21ai|a221oi)_1$} $master]} continue
      set net [get_nets -of_objects $pin]
      set capacitance [$net capacitance [sta::cmd_scene] max]
      if {$capacitance > 60e-15} {
        lappend drivers [get_full_name $pin]
      }
    }
  }
  foreach name [lsort -unique $drivers] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name eco1_drive_$count -net_name eco1_drive_${count}_out
    puts "buffer behind $name ([llength $loads] loads)"
    incr count
  }
}

# hold: delay cells in front of each endpoint of a path through the ECO's cells that misses the margin
if {"hold" in $checks} {
  set margin [expr {$corner eq "slow" ? 0.1 : 0.03}]
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    if {[touched_path $path]} {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
  }
  foreach name [lsort -unique $endpoints] {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    for {set step 0} {$step < 4 && [get_property $pin slack_min] < $margin && [get_property $pin slack_max] > 1.0} {incr step} {
      insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin -location [list [microns [$box xMin]] [microns [$box yMin]]] \
        -buffer_name eco1_hold_$count -net_name eco1_hold_${count}_out
      incr count
    }
    puts "hold at $name: [get_property $pin slack_min] ns"
  }
}

# slew and capacitance on the ECO's nets
tee -variable electrical -quiet {report_check_types -max_slew -max_capacitance -violators -verbose}
puts $electrical
puts "$count cells added in this round"
if {$count == 0} {
  puts "nothing to mend"
  save_stage $build_dir/$stage_out.odb
  exit
}

# the new cells take legal sites around locked start cells, and only the touched nets are rerouted
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "$changed nets changed"
global_route -end_incremental -congestion_report_file $build_dir/reports/${stage_out}_congestion.rpt
set route_options [list -output_drc $build_dir/reports/${stage_out}_drc.rpt -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas -report_file $build_dir/reports/${stage_out}_antennas.rpt] > 0} {incr round} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/reports/${stage_out}_antennas.rpt
global_connect
save_stage $build_dir/$stage_out.odb
