source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl
source flow/lib/reroute.tcl

# Last electrical pass, after the hold rounds, on the extracted wires of the last round
# The electrical stage repairs on the wires that it starts from, and what follows can still stretch them. Its own
# reroute took lane 5's A_ADDR[3] net from 81.5 to 140.1 fF behind a sg13g2_buf_2 372 um away (0.6125 ns), and a
# hold round put a sg13g2_dlygate4sd3_1 225 um from lane 6's B_ADDR[0] (0.598 ns), against the macro's 0.5952 ns at
# sign-off (run r46). A shift hold round rerouted a scan-enable net behind a sg13g2_buf_1 from 219 to 317 fF
# against its 300 fF (run r47).
# An SRAM input whose slew reaches sram_input_slew here gets a buffer at the pin, which leaves the long wire to the
# old driver and its 2.5 ns limit. The buffer delays the input, which hold can only gain from, so it goes in only
# while the pin keeps sram_input_setup_floor of setup slack; a pin with less gets its driver sized up instead.
# A driver whose extracted load comes within load_headroom of its Liberty limit is sized up, as in the electrical
# stage; the margin is smaller here, since only this stage's own reroute follows.
set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
set sram_input_slew 0.45
set sram_input_setup_floor 1.0
set sram_input_buffer sg13g2_buf_4
set load_headroom 0.9
exec env STAGE=$stage_in openroad -no_init -exit flow/lib/extract.tcl > $build_dir/${stage_in}_extract.log 2>@ stderr
load_stage $build_dir/$stage_in.odb {slow}
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
set_dont_use $dont_use
set ::clock_tree_built 1
read_mode_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/${stage_in}_slow.spef

# Liberty capacitance limits of the slow corner, and the sizes of each cell
set limits [dict create]
set file [open [lindex [dict get $corner_libs slow] 0]]
set cell ""
while {[gets $file line] >= 0} {
  if {[regexp {default_max_capacitance\s*:\s*([\d.]+)} $line -> default_limit]} continue
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    dict set limits $cell $default_limit
  } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([\d.]+)} $line -> value]} {
    dict set limits $cell $value
  }
}
close $file
set sizes [dict create]
foreach name [dict keys $limits] {
  if {[regexp {^(.*)_(\d+)$} $name -> base size] && $name ni $dont_use} {
    dict lappend sizes $base $size
  }
}

# the pads' own nets to the ports are the board's
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL"} {
    lappend port_nets [[$bterm getNet] getName]
  }
}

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
# drivers on extracted load, taken before any change
set loaded {}
foreach net [get_nets *] {
  set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
  set dbnet [sta::sta_to_db_net $net]
  if {$load < 0.1 || [$dbnet getSigType] ne "SIGNAL" || [$dbnet getName] in $port_nets} continue
  foreach iterm [$dbnet getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[dict exists $limits $master] && $load > [dict get $limits $master] * $load_headroom} {
      lappend loaded [list [[$iterm getInst] getName] $master $load]
    }
  }
}

if {[llength $pins] == 0 && [llength $loaded] == 0} {
  puts "SRAM inputs at or over $sram_input_slew ns: 0"
  puts "drivers within [expr {round(100 * (1 - $load_headroom))}]% of their load limit: 0"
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
    continue
  }
  set next ""
  if {[regexp {^(.*)_(\d+)$} $master -> base size] && [dict exists $sizes $base]} {
    foreach bigger [lsort -integer [dict get $sizes $base]] {
      if {$bigger > $size} {
        set next ${base}_$bigger
        break
      }
    }
  }
  if {$next eq ""} {
    puts [format "%s: %.4f ns from %s (%s), setup slack %.3f ns: no larger driver, left" $name $slew [$driver getName] \
      $master $setup]
    continue
  }
  replace_cell [$driver getName] $next
  incr sized
  puts [format "%s: %.4f ns from %s (%s), setup slack %.3f ns: sized to %s" $name $slew [$driver getName] $master $setup $next]
}
puts "SRAM inputs at or over $sram_input_slew ns: [llength $pins], buffered $buffered, drivers sized $sized"

set load_sized 0
foreach entry [lsort -index 0 $loaded] {
  lassign $entry name master load
  set inst [$block findInst $name]
  set now [[$inst getMaster] getName]
  set next ""
  if {[regexp {^(.*)_(\d+)$} $now -> base size] && [dict exists $sizes $base]} {
    foreach bigger [lsort -integer [dict get $sizes $base]] {
      if {$bigger > $size && $load <= [dict get $limits ${base}_$bigger] * $load_headroom} {
        set next ${base}_$bigger
        break
      }
    }
  }
  if {$next eq ""} {
    puts [format "%s (%s): %.0f fF against %.0f fF, no larger size within the margin, left" $name $now [expr {$load * 1000}] \
      [expr {[dict get $limits $now] * 1000}]]
    continue
  }
  replace_cell $name $next
  incr load_sized
  puts [format "%s (%s): %.0f fF against %.0f fF: sized to %s" $name $now [expr {$load * 1000}] \
    [expr {[dict get $limits $now] * 1000}] $next]
}
puts "drivers within [expr {round(100 * (1 - $load_headroom))}]% of their load limit: [llength $loaded], sized $load_sized"

reroute_changes $snapshot $stage_out -resized
global_connect
save_stage $build_dir/$stage_out.odb
