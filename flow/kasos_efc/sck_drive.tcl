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
set snapshot [netlist_snapshot]
global_route -start_incremental
if {[llength $loads] > 0} {
  set box [$mux getBBox]
  insert_buffer -buffer_cell $clock_drive_buffer -load_pins [lmap pin [lsort $loads] { get_pins $pin }] \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name sck_rising_drive -net_name sck_rising_drive
}

# Enable nets of split enable gates
# The clock stage gives an enable gate one copy for each group of its registers, and all copies share the enable
# net. In run r43 two gates of the lane receivers took ten copies each, so their nand2 drivers drove ten GATE pins
# against the library's fanout limit of 8, which the electrical stage left. Such a net gives the half of its gates
# farthest from the driver a buffer at their centre.
set fanout_limit 8
set split_nets 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set gates {}
  set inputs 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      # antenna diodes load the net but are no fanout
      incr inputs
      if {[[$iterm getMTerm] getName] eq "GATE" && [string match enable_gate_* [[$iterm getInst] getName]]} {
        lappend gates $iterm
      }
    }
  }
  if {$inputs <= $fanout_limit || [llength $gates] < 2 || $driver eq ""} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set by_distance [lsort -real -decreasing -index 1 [lmap iterm $gates {
    lassign [[$iterm getInst] getLocation] x y
    list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  }]]
  set far [lmap entry [lrange $by_distance 0 [expr {[llength $gates] / 2 - 1}]] { lindex $entry 0 }]
  set x [expr {round([tcl::mathop::+ {*}[lmap iterm $far { lindex [[$iterm getInst] getLocation] 0 }]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap iterm $far { lindex [[$iterm getInst] getLocation] 1 }]] / double([llength $far]))}]
  puts "enable net [$net getName]: $inputs loads, [llength $far] gates behind a buffer at [microns $x] [microns $y] um"
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap iterm [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} $far] { get_pins [pin_name $iterm] }] \
    -location [list [microns $x] [microns $y]] -buffer_name enable_fanout_${split_nets}_ -net_name enable_fanout_net_${split_nets}_
  incr split_nets
}
puts "$split_nets enable nets split"

reroute_changes $snapshot 5_sck
global_connect
save_stage $build_dir/5_sck.odb
