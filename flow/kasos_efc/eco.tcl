source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl
source flow/lib/reroute.tcl

# one mode at one corner on the routed database, with parasitics extracted in a session of their own
set mode $::env(MODE)
set corners [split $::env(CORNER) ,]
set checks [split $::env(CHECKS) ,]
set stage_in $::env(STAGE_IN)
set spefs [lmap corner $corners { string cat $build_dir/$stage_in [expr {$corner eq "typ" ? "" : "_$corner"}] .spef }]
foreach spef $spefs {
  if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/$stage_in.odb]} {
    exec env STAGE=$stage_in openroad -no_init -exit flow/lib/extract.tcl > $build_dir/${stage_in}_extract.log 2>@ stderr
    break
  }
}
load_stage $build_dir/$stage_in.odb $corners
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_mode_constraints $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $corners spef $spefs {
  read_spef -corner $corner $spef
}
puts "$mode at $corners, routed"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set hold_slack [sta::worst_slack_cmd min]
set setup_slack [sta::worst_slack_cmd max]
set eco_hold_margin [tcl::mathfunc::max {*}[lmap corner $corners { dict get $eco_hold_margins $corner }]]
set failing [expr {("hold" in $checks && $hold_slack < $eco_hold_margin * 1e-9) || ("setup" in $checks && $setup_slack < $eco_setup_margin * 1e-9)}]
if {"design" in $checks} {
  tee -variable electrical -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set failing [expr {$failing || [string match *VIOLATED* $electrical]}]
}

# rx_clk skew
# The last ECO stage balances rx_clk on its input's parasitics, and its delay cells, resized clock buffers and
# far-leaf buffers, once routed, left rx_clk spread over 0.762 ns against 0.7 (run r25). This round balances it
# again on the extracted wires of that stage.
if {"skew" in $checks} {
  set arrivals {}
  foreach sink [clock_sink_pins] {
    if {"rx_clk" in [lmap clock [get_property $sink clocks] { get_name $clock }]} {
      lappend arrivals [clock_arrival $sink]
    }
  }
  set rx_skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "rx_clk skew %.3f ns" $rx_skew]
  set failing [expr {$failing || $rx_skew > $clock_skew_window}]
}
if {!$failing} {
  puts "nothing to mend"
  save_stage $build_dir/$::env(STAGE_OUT).odb
  exit
}

set snapshot [netlist_snapshot]
global_route -start_incremental
# repair_design works on estimated parasitics only, and with none it takes every wire as free
if {"design" in $checks} {
  estimate_parasitics -placement
  repair_design_all
}
# Setup repair can stop on a net whose pins share one global-route cell (RSZ-0074, seen at the spi_miso pad). It
# then starts again without rebuffering, which is the move that builds those trees; the stops stay in the log.
# Buffer removal is skipped, because its slack estimate crashed the tool in the sixth round of run r40 (signal 11
# in Resizer::stitchTrees).
if {"setup" in $checks && [catch {repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -verbose} \
  message]} {
  puts "setup repair stopped: $message"
  if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_buffering -verbose} \
    message]} {
    puts "setup repair without rebuffering stopped: $message"
  }
}
if {"skew" in $checks} {
  balance_clock rx_clk [$block findInst u_controller_b.u_switch.u_cell] X $clock_skew_window {} "" $rx_clock_headroom
}
if {"hold" in $checks} {
  # repair_timing puts estimated parasitics on every net it tries and undoes, and the estimate can be far from the
  # extracted wire: u_command_fifo.read_gray[1]_reg/SCD read +0.005 ns on the SPEF and +0.080 ns after a repair
  # that had not touched its net (its driver's load from 0.057 to 0.101 pF), so it was left below the margin. The
  # endpoints below the margin are therefore taken on the SPEF first, and the SPEF is read again after the repair
  # for the delay cells below.
  set spef_endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $eco_hold_margin] {
    set endpoint [get_property $path endpoint]
    lappend spef_endpoints [list [get_full_name $endpoint] $endpoint]
  }
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  foreach corner $corners spef $spefs {
    read_spef -corner $corner $spef
  }

  # repair_timing leaves some endpoints, among them output ports, on whose paths the clock is the data. Delay
  # cells go straight in front of each such pin, or of the pad that drives the port, while setup allows. An
  # endpoint inside the margin counts too: up_data[0] read +0.004 ns here and -0.010 ns at sign-off (run r12).
  # Path objects go stale once the netlist changes, so the endpoints are taken first. They are mended in name
  # order, since the order of the pin handles follows memory and would decide the cells' names and places.
  set endpoints $spef_endpoints
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $eco_hold_margin] {
    set endpoint [get_property $path endpoint]
    lappend endpoints [list [get_full_name $endpoint] $endpoint]
  }
  set count 0
  foreach entry [lsort -unique -index 0 $endpoints] {
    lassign $entry name endpoint
    # a pin object of the list taken before the repair is looked up again by name
    if {[string first / $name] >= 0} {
      set endpoint [get_pins $name]
    }
    if {[string first / $name] < 0} {
      set pad [pad_of_port [$block findBTerm $name]]
      if {$pad eq ""} continue
      set pin [get_pins [$pad getName]/c2p]
      set iterm [$pad findITerm c2p]
    } else {
      set pin $endpoint
      set iterm [sta::sta_to_db_pin $pin]
    }
    set box [$iterm getBBox]
    for {set step 0} {$step < 4 && [get_property $pin slack_min] < $eco_hold_margin && [get_property $pin slack_max] > 1.0} {incr step} {
      # insert_buffer appends the block's next number to each name, and every round starts count at 0, so a net
      # and a cell of two rounds could share a name that sign-off's netlist reader refuses: the nets get their own
      insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin -location [list [microns [$box xMin]] [microns [$box yMin]]] \
        -buffer_name hold_delay_${count}_ -net_name hold_delay_net_${count}_
      incr count
    }
  }
  puts "$count delay cells in front of the endpoints that repair_timing left"
}

# legalize and reroute
reroute_changes $snapshot $::env(STAGE_OUT)
global_connect
save_stage $build_dir/$::env(STAGE_OUT).odb
