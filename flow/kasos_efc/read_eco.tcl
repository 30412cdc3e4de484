source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl
source flow/lib/reroute.tcl

# SRAM reads on the routed database, func at the slow corner
# The electrical stage sizes clock buffers up for slew, and in run r38 that took 0.12 ns from the reads of lanes 3
# and 4, which then missed setup at 160.32 MHz. Setup repair cannot mend a read, whose data comes straight from
# B_DOUT, so the late registers of a leaf get buffers ahead of their clock pins. The margin takes the bar of 0 and
# what this stage's reroute and the fill can move. Hold rounds follow.
set read_margin 0.1
set read_steps {0.12 sg13g2_buf_2 0.24 {sg13g2_buf_2 sg13g2_buf_2} 0.45 {sg13g2_dlygate4sd1_1 sg13g2_buf_4}}
set stage_in $::env(STAGE_IN)
set spef $build_dir/${stage_in}_slow.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/$stage_in.odb]} {
  exec env STAGE=$stage_in openroad -no_init -exit flow/lib/extract.tcl > $build_dir/${stage_in}_extract.log 2>@ stderr
}
load_stage $build_dir/$stage_in.odb slow
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set ::clock_tree_built 1
read_mode_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
puts "func at slow, routed"
report_worst_slack -max
report_worst_slack -min

set late {}
foreach sram [instances_of $sram_master] {
  foreach entry [port_registers $sram B_DOUT] {
    set register [lindex $entry 0]
    if {[get_property [get_pins [$register getName]/D] slack_max] < $read_margin} {
      lappend late [$register getName]
    }
  }
}
puts "[llength $late] SRAM read registers below $read_margin ns"
if {[llength $late] == 0} {
  puts "nothing to mend"
  save_stage $build_dir/$::env(STAGE_OUT).odb
  exit
}

# one set of buffers a leaf, sized for its worst register
set leaves [dict create]
foreach name [lsort $late] {
  set clock [[$block findInst $name] findITerm CLK]
  dict lappend leaves [[$clock getNet] getName] $clock
}
set snapshot [netlist_snapshot]
global_route -start_incremental
set count 0
dict for {net pins} $leaves {
  set worst [tcl::mathfunc::min {*}[lmap pin $pins { get_property [get_pins [[$pin getInst] getName]/D] slack_max }]]
  # a need beyond the last step takes that step, and sign-off judges what is left
  foreach {need cells} $read_steps {
    if {$read_margin - $worst <= $need} break
  }
  set box [[lindex $pins 0] getBBox]
  set clock_pins [lmap pin $pins { get_pins [pin_name $pin] }]
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins $clock_pins -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name read_late_${count}_ -net_name read_late_net_${count}_
    incr count
  }
  puts [format "%s: %d registers from %+.3f ns, %s" $net [llength $pins] $worst [join $cells ", "]]
}

reroute_changes $snapshot $::env(STAGE_OUT)
global_connect
save_stage $build_dir/$::env(STAGE_OUT).odb
