source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl
source flow/lib/reroute.tcl

# sck mux output on the routed database
# spi_miso leaves on the falling edge of sck with 10 ns for the pads, the tree and the register, and its branch
# runs through the mux's own sg13g2_buf_16. In run r39 the placer put the mux 600 um from the rising tree's root
# buffer, so the mux2_2 drove 0.15 pF at a 0.42 ns slew, and spi_miso read +0.167 ns against the 0.258 ns bar of
# 120.24 MHz. A buffer beside the mux takes every other load, so the mux drives two buffers beside it.
load_stage $build_dir/5_eco_final.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

set mux [$block findInst u_sck_mux.u_cell]
set loads {}
foreach iterm [[net_of $mux X] getITerms] {
  if {[$iterm isInputSignal] && ![string match sck_falling_drive* [[$iterm getInst] getName]]} {
    lappend loads [pin_name $iterm]
  }
}
puts "sck mux: [llength $loads] loads besides the falling branch: [lsort $loads]"
if {[llength $loads] == 0} {
  save_stage $build_dir/5_sck.odb
  exit
}
set snapshot [netlist_snapshot]
global_route -start_incremental
set box [$mux getBBox]
insert_buffer -buffer_cell $clock_drive_buffer -load_pins [lmap pin [lsort $loads] { get_pins $pin }] \
  -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name sck_rising_drive -net_name sck_rising_drive
reroute_changes $snapshot 5_sck
global_connect
save_stage $build_dir/5_sck.odb
