source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl
source flow/lib/reroute.tcl

# SRAM input slew after the hold rounds, on the extracted wires of the last round
# The electrical stage sizes the drivers of the SRAM inputs on the wires that it starts from, and what follows can
# still stretch them: its own reroute took lane 5's A_ADDR[3] net from 81.5 to 140.1 fF behind a sg13g2_buf_2 372 um
# away (0.6125 ns), and a hold round put a sg13g2_dlygate4sd3_1 225 um from lane 6's B_ADDR[0] (0.598 ns), against
# the macro's 0.5952 ns at sign-off (run r46). An SRAM input whose slew reaches sram_input_slew here gets a buffer
# at the pin, which leaves the long wire to the old driver and its 2.5 ns limit. The buffer delays the input, which
# hold can only gain from, so it goes in only while the pin keeps sram_input_setup_floor of setup slack; a pin with
# less gets its driver sized up instead.
set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
set sram_input_slew 0.45
set sram_input_setup_floor 1.0
set sram_input_buffer sg13g2_buf_4
exec env STAGE=$stage_in openroad -no_init -exit flow/lib/extract.tcl > $build_dir/${stage_in}_extract.log 2>@ stderr
load_stage $build_dir/$stage_in.odb {slow}
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
set ::clock_tree_built 1
read_mode_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/${stage_in}_slow.spef

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# the pins are taken first, in name order, since a pin object goes stale once the netlist changes
set pins {}
foreach sram [instances_of $sram_master] {
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name "[$sram getName]/[[$iterm getMTerm] getName]"
    set slew [pin_slew [get_pins $name]]
    if {$slew >= $sram_input_slew} {
      lappend pins [list $name $slew]
    }
  }
}
if {[llength $pins] == 0} {
  puts "SRAM inputs at or over $sram_input_slew ns: 0"
  save_stage $build_dir/$stage_out.odb
  exit
}
set snapshot [netlist_snapshot]
global_route -start_incremental
set buffered 0
set sized 0
foreach entry [lsort -index 0 $pins] {
  lassign $entry name slew
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set setup [get_property $pin slack_max]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    fatal "$name: no driver"
  }
  set master [[$driver getMaster] getName]
  if {$setup > $sram_input_setup_floor} {
    set box [$iterm getBBox]
    insert_buffer -buffer_cell $sram_input_buffer -load_pins $pin -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name sram_input_${buffered}_ -net_name sram_input_net_${buffered}_
    incr buffered
    puts [format "%s: %.4f ns from %s (%s), setup slack %.3f ns: buffered" $name $slew [$driver getName] $master $setup]
  } elseif {[regexp {^(.*)_(\d+)$} $master -> base size] && [llength [set bigger [lsearch -all -inline -regexp \
      [lmap cell [get_lib_cells ${base}_*] { get_name $cell }] "^${base}_\[0-9\]+\$"]]] > 0} {
    set next ""
    foreach candidate [lsort -dictionary $bigger] {
      if {[regexp {_(\d+)$} $candidate -> candidate_size] && $candidate_size > $size} {
        set next $candidate
        break
      }
    }
    if {$next eq ""} {
      puts [format "%s: %.4f ns from %s (%s), setup slack %.3f ns: no larger driver, left" $name $slew [$driver getName] \
        $master $setup]
      continue
    }
    replace_cell [$driver getName] $next
    incr sized
    puts [format "%s: %.4f ns from %s (%s), setup slack %.3f ns: sized to %s" $name $slew [$driver getName] $master $setup \
      $next]
  } else {
    puts [format "%s: %.4f ns from %s (%s), setup slack %.3f ns: left" $name $slew [$driver getName] $master $setup]
  }
}
puts "SRAM inputs at or over $sram_input_slew ns: [llength $pins], buffered $buffered, drivers sized $sized"

reroute_changes $snapshot $stage_out -resized
global_connect
save_stage $build_dir/$stage_out.odb
