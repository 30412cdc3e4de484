source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

load_stage $build_dir/3_place.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 0
read_mode_constraints $sdc_dir/func.sdc
unset_propagated_clock [all_clocks]

# clock roots
# Controller A and the core gates go beside the wake-up group's fence, in the middle of the standard-cell
# area, and controller B with the rx_ao gate to the west core edge beside the rx_clk pad.
set wake_box [lindex [[$block findRegion wake_group] getBoundaries] 0]
set core_centre [list [expr {[$wake_box xMin] - [dbu 12]}] [expr {([$wake_box yMin] + [$wake_box yMax]) / 2}]]
set core_sinks [clock_sinks [$block findInst u_controller_a.u_switch.u_cell]]
set root_cells [move_cluster [concat [instances_named u_controller_a.*] \
  [instances_named {u_gate_core_ao.* u_gate_core_data.* u_gate_core_regs.* u_gate_core_frame.* u_gate_core_serial.*}]] $core_centre]

set pad_box [[$block findInst u_pad_rx_clk] getBBox]
set rx_spot [list [expr {[[$block getCoreArea] xMin] + [dbu 2]}] [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]]
lappend root_cells {*}[move_cluster [concat [instances_named u_controller_b.*] [instances_named u_gate_rx_ao.*]] $rx_spot]
puts [format "clk_core root at %.0f %.0f um over %d sinks, rx_clk root at %.0f %.0f um" \
  [microns [lindex $core_centre 0]] [microns [lindex $core_centre 1]] [llength $core_sinks] \
  [microns [lindex $rx_spot 0]] [microns [lindex $rx_spot 1]]]

# clk_core trunk
# The pad drives a buffer at the core edge, and a second one halfway up drives the controller.
set pad_box [[$block findInst u_pad_clk_core] getBBox]
set trunk_x [microns [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]]
set trunk_start [microns [expr {[[$block getCoreArea] yMin] + [dbu 2]}]]
set trunk_end [microns [lindex $core_centre 1]]
set net [net_of [$block findInst u_pad_clk_core] p2c]
for {set i 0} {$i < $trunk_buffers} {incr i} {
  set y [expr {$trunk_start + $i * ($trunk_end - $trunk_start) / $trunk_buffers}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $clock_drive_buffer -location [list $trunk_x $y] \
    -buffer_name clock_trunk_${i}_ -net_name clock_trunk_${i}_]
  set buffer [$block findInst [get_full_name $buffer]]
  set net [net_of $buffer X]
  lappend root_cells $buffer
}
set trunk_last $buffer
detailed_placement

# enable gates
# Synthesis gives each register enable one clock gate, up to 241 registers behind one weak sg13g2_slgcp_1,
# which the tree builder then buffers two or three levels deep behind the gate, so that those sinks come last
# and set the insertion delay. Each gate with more sinks than its leaf buffers take is copied, so that every
# copy drives up to three leaf buffers of nearby sinks and stands at the leaf level of the tree. Every gate cell
# is clocked each cycle, open or not, so a copy per cluster of eight cost 1.3 mW at full load (run r22).
# A gate whose sinks lie on both sides of the SRAM column is split too, whatever their count: one buffer
# behind the gate drove a register 774 um away, 168 ps at typical (run r12).
set gate_group_span [dbu 150]
proc split_by_location {points size span} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && max($spread_x, $spread_y) <= $span} {
    return [list $points]
  }
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  if {[llength $points] <= $size} {
    # one cluster too wide: cut at the widest gap
    set half 1
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set half $i
      }
    }
  } else {
    # halves in multiples of the cluster size where possible, so that the groups come out full
    set clusters [expr {([llength $points] + $size - 1) / $size}]
    set half [expr {(($clusters + 1) / 2) * $size}]
    if {$half >= [llength $points]} {
      set half [expr {[llength $points] / 2}]
    }
  }
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_by_location [lrange $sorted $half end] $size $span]]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set split_gates 0
set gate_copies 0
set moved_gates 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master || ![string match enable_gate_* [$gate getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set groups [split_by_location $points [expr {$gate_leaf_buffers * $clock_cluster_size}] $gate_group_span]
  # A gate placed far from all its registers would leave its leaf buffers, which stand beside it, on long wires:
  # lane 0's chip_offset gate sat 1 mm east of its sixteen registers, 320 ps at typical (run r28).
  if {[llength $groups] == 1} {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / double([llength $points]))}]
    lassign [$gate getLocation] gate_x gate_y
    if {abs($gate_x - $x) + abs($gate_y - $y) > $gate_group_span} {
      $gate setLocation $x $y
      incr moved_gates
    }
    continue
  }
  incr split_gates
  foreach group $groups index [lsearch -all $groups *] {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
    if {$index == 0} {
      $gate setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy_$index]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$output getName]_copy_$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
global_connect
detailed_placement
puts "$split_gates enable gates split by count or span, $gate_copies copies added, $moved_gates moved to their registers"

# sinks behind a clock net, through the tree builder's buffers
proc clock_sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkbuf_* [$load getName]]} {
      lappend sinks {*}[clock_sinks_of [net_of $load X]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The tree builder would move the roots to its own root buffers, so they are held in place until the repair is done.
foreach cell $root_cells {
  $cell setPlacementStatus FIRM
}

# tree
# The kit's Liberty allows a fanout of 8, on clock nets too, so leaf clusters hold 8 sinks at most.
# With sg13g2_buf_16 in its list the builder characterized with it and used 243 of them in the tree and 22 as
# dummy loads, and dummy loads took 0.86 mW at full load (run r22). The tree takes sg13g2_buf_8 and
# sg13g2_buf_4 only and no dummy loads, since the skew steps below balance with delay cells. The gates, which
# the builder clusters apart from the registers, get clusters of eight as well, within 300 um.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer \
  -sink_clustering_buffer $clock_leaf_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# always-on branches
# These run in idle too. The builder gave rx_ao 59 buffers for 150 registers strung along the SRAM column and
# core_ao 21 for the 54 of the wake-up group (run r22), so both are rebuilt as trees of clusters sized by load
# and distance, ahead of the steps below, which would take their leaves for the builder's.
# The lane branches behind the ten lane gates are built the same way: the builder's trees of sg13g2_buf_8 took
# lane 7's registers to 3.745 ns at the slow corner, 0.42 ns later than release 1.1's rx_clk, and pulled the
# rest of rx_clk after them with delay cells (run r25).
set own_gates {u_gate_rx_ao.u_cell u_gate_core_ao.u_cell}
set own_prefixes {rx_ao_tree core_ao_tree}
for {set lane 0} {$lane < 10} {incr lane} {
  lappend own_gates "gen_lane\\\[$lane\\\].u_gate_rx_lane.u_cell"
  lappend own_prefixes lane${lane}_tree
}
# rx_ao alone has registers on both sides of the SRAM column: the lane receivers' west of it and the queues' write
# sides east of it. A group of both put its buffer over the column, legalized into a channel, and each of the three
# top groups mixed them, so the west lanes' always-on registers, the lane capture registers among them, hung about
# 2,000 um of wire from the gate, the built tree's latest rx_clk sink came to 3.511 ns and the balanced tree to
# 3.565 ns of insertion against 3.3 ns (run r47). Its groups keep to one side of the column's centre line.
set column_xs {}
foreach sram [instances_of $sram_master] {
  lappend column_xs [[$sram getBBox] xMin] [[$sram getBBox] xMax]
}
set column_centre [expr {([tcl::mathfunc::min {*}$column_xs] + [tcl::mathfunc::max {*}$column_xs]) / 2}]
foreach gate $own_gates prefix $own_prefixes {
  set cell [$block findInst $gate]
  set removed [remove_tree_buffers $cell GCLK]
  set split_x [expr {$prefix eq "rx_ao_tree" ? $column_centre : ""}]
  set added [build_cluster_tree [net_of $cell GCLK] $prefix $clock_cluster_size $own_tree_loads $own_tree_cells $split_x]
  puts "$prefix: $removed tree buffers replaced by $added"
}

# spread leaf nets
# Tree buffers meant for the strip west of the SRAM column were legalized into a channel east of it, and each
# drove eight lane registers up to 1.5 mm apart (194 ps at typical, run r14). A tree net that drives only sinks
# spread over more than the gate span gets a leaf buffer beside each group of them.
set spread_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [net_of $inst X]
  set points {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate|mux2)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {!$leaf || [llength $points] < 2} continue
  set groups [split_by_location $points $clock_cluster_size $gate_group_span]
  if {[llength $groups] == 1} continue
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
    set pins [lmap point $group { get_pins "[[[lindex $point 0] getInst] getName]/[[[lindex $point 0] getMTerm] getName]" }]
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $pins -location [list [microns $x] [microns $y]] \
      -buffer_name clock_spread_${spread_buffers}_ -net_name clock_spread_${spread_buffers}_
    incr spread_buffers
  }
}
puts "$spread_buffers leaf buffers added beside spread sinks"

# roots
# The switch and the rx_clk pad sit beside the cells they feed, so the buffers that the tree builder put
# after them only add delay. The root gates are weak and get a strong buffer each.
# The switch of controller A drives the core gates and the up_clk mux, which the strong buffer reaches
# with a sharper edge than the mux alone.
# The builder no longer takes the trunk's sg13g2_buf_16 for a clock buffer, and put two more levels between
# the trunk and controller A, 0.3 ns on every clk_core sink at the slow corner (run r23).
remove_tree_buffers $trunk_last X
remove_tree_buffers [$block findInst u_controller_a.u_switch.u_cell] X
# (named outside the controller, whose cells the test-mode constraints address by pattern)
buffer_clock_output [$block findInst u_controller_a.u_switch.u_cell] X sg13g2_buf_16 controller_a_drive
remove_tree_buffers [$block findInst u_pad_rx_clk] p2c
foreach gate {u_gate_core_ao.u_cell u_gate_core_data.u_cell u_gate_core_regs.u_cell u_gate_core_frame.u_cell u_gate_core_serial.u_cell
  u_gate_rx_ao.u_cell} {
  buffer_clock_output [$block findInst $gate] GCLK $clock_drive_buffer
}
# A lane gate drove the top level of its own tree directly, 1.27 ns at the slow corner (run r23).
for {set lane 0} {$lane < 10} {incr lane} {
  buffer_clock_output [$block findInst "gen_lane\\\[$lane\\\].u_gate_rx_lane.u_cell"] GCLK $clock_tree_buffer
}

# Behind an enable gate the builder's two levels of buffers give way to one leaf buffer for each cluster of
# nearby sinks. The leaf buffers stand beside the gate, so that the weak gate drives short wires: placed at
# their clusters they put 0.2 ns on the latest clk_core register at the slow corner (run r23).
set flattened 0
set gate_leaves 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master || ![string match enable_gate_* [$gate getName]]} continue
  if {[llength [clock_sinks_of [net_of $gate GCLK]]] > $gate_leaf_buffers * $clock_cluster_size} continue
  if {[remove_tree_buffers $gate GCLK] > 0} {
    incr flattened
  }
  set points [pin_points [net_loads [net_of $gate GCLK]]]
  set groups [split_by_location $points $clock_cluster_size [dbu $gate_leaf_span]]
  if {[llength $groups] == 1} {
    buffer_clock_output $gate GCLK $enable_gate_buffer
    incr gate_leaves
    continue
  }
  set box [$gate getBBox]
  foreach group $groups {
    set pins [lmap point $group { get_pins [pin_name [lindex $point 0]] }]
    insert_buffer -buffer_cell $enable_gate_buffer -load_pins $pins -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name [$gate getName]_leaf_${gate_leaves}_ -net_name [$gate getName]_leaf_${gate_leaves}_
    incr gate_leaves
  }
}
puts "$flattened enable gates flattened, $gate_leaves leaf buffers behind them"

# Falling-edge registers are clocked through an inverter from synthesis, sized for logic and placed between
# the tree and registers that may lie far apart. Each gets a strong inverter beside its sinks.
set clock_inverters 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
  set sinks {}
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE_N}} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 0} continue
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { [$sink getBBox] xMin }]] / double([llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { [$sink getBBox] yMin }]] / double([llength $sinks]))}]
  $inst swapMaster [[ord::get_db] findMaster $clock_inverter]
  $inst setLocation $x $y
  incr clock_inverters
}
puts "$clock_inverters clock inverters resized to $clock_inverter beside their sinks"

# sck falling-edge branch
# The spi_sck pad passes a falling edge 0.6 ns later than a rising one at the slow corner, so spi_miso_c2p_reg
# and its lockup latch, three tree buffers behind the sck mux, came 0.78 ns after the first rising-edge sink
# (run r12). Their inverter is fed from the mux by a buffer of its own instead.
set sck_root [$block findInst u_sck_mux.u_cell]
set sck_inverters {}
foreach sink [clock_sinks_of [net_of $sck_root X]] {
  if {[[$sink getInst] getMaster] eq [[ord::get_db] findMaster $clock_inverter]} {
    lappend sck_inverters [$sink getInst]
  }
}
foreach inverter $sck_inverters {
  set input [$inverter findITerm A]
  $input disconnect
  $input connect [net_of $sck_root X]
}
if {[llength $sck_inverters] > 0} {
  set box [$sck_root getBBox]
  insert_buffer -buffer_cell $clock_drive_buffer -load_pins [lmap inverter $sck_inverters { get_pins [$inverter getName]/A }] \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name sck_falling_drive -net_name sck_falling_drive
}
puts "[llength $sck_inverters] sck clock inverters fed from the mux"


# propagated clocks
# The up_clk divider is the source of up_clk, and like the controllers' own registers it is left out of the
# clk_core figures.
set clock_sources {u_up_clk_mux.*}
set ::clock_tree_built 1
read_mode_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $build_dir/reports
report_clock_insertion $build_dir/reports/4_cts_clocks_built.rpt $clock_sources

# always-on branch
# The wake-up group's branch is short, so delay cells ahead of its gate bring its registers, the up_clk
# divider among them, into the skew window of the core_data registers that they exchange data with.
set balance_sinks [dict create]
set balance_kept [dict create]
set balance_subtrees [dict create]
set balance_count 0
set latest -1e9
foreach sink [clock_sink_pins] {
  if {"clk_core" in [lmap item [get_property $sink clocks] { get_name $item }]} {
    dict set balance_sinks [sta::sta_to_db_pin $sink] $sink
    set latest [expr {max($latest, [clock_arrival $sink])}]
  }
}
set ao_pin [[$block findInst u_gate_core_ao.u_cell] findITerm CLK]
set ao_sinks [subtree_sinks $ao_pin]
delay_clock_pin $ao_pin $ao_sinks [expr {$latest - $clock_skew_window}] $latest
lassign [sink_range $ao_sinks] first last
puts [format "core_ao: %d delay cells, %d sinks at %.3f to %.3f ns, latest clk_core sink %.3f ns" \
  $balance_count [llength $ao_sinks] $first $last $latest]

# skew
balance_clock clk_core [$block findInst u_controller_a.u_switch.u_cell] X $clock_skew_window up_clk u_up_clk_mux.u_cell

balance_clock rx_clk [$block findInst u_controller_b.u_switch.u_cell] X $clock_skew_window {} "" $rx_clock_headroom
# The sck tree stays short, since spi_miso leaves on the falling edge with 10 ns for the tree, the register
# and the pad into 5 pF.
align_clock clk_bc [$block findInst u_bc_clk_mux.u_cell] X $shift_alignment
set_placement_padding -global -left 1 -right 1
# the cells of a spare group abut
set_placement_padding -instances [get_cells spare_g*] -left 0 -right 0
detailed_placement
estimate_parasitics -placement
report_clock_insertion $build_dir/reports/4_cts_clocks_balanced.rpt $clock_sources

# electrical repair, timing repair follows one mode and corner at a time
repair_design_all
foreach cell $root_cells {
  $cell setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_insertion $build_dir/reports/4_cts_clocks_tree.rpt $clock_sources

global_connect
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  fatal "[llength $missing] supply pins without a net: [lrange $missing 0 9]"
}
report_design_area
save_stage $build_dir/4_1_tree.odb
