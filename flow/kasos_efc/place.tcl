source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl
source flow/lib/spares.tcl

load_stage $build_dir/2_floorplan.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 0
read_mode_constraints $sdc_dir/func.sdc
unset_propagated_clock [all_clocks]

# channel port registers
# Each SRAM's B_DOUT capture registers take the row next to its halo and its A_DIN registers the row after,
# each register level with its pin, so that no B_DOUT net leaves the channel.
set band_registers {}
foreach sram [instances_of $sram_master] {
  set upper [expr {[$sram getOrient] eq "R0"}]
  set sram_box [$sram getBBox]
  set band_edge [expr {$upper ? [$sram_box yMin] - [dbu $sram_halo_um] : [$sram_box yMax] + [dbu $sram_halo_um]}]
  set rows [rows_inside [$sram_box xMin] [$sram_box xMax] $band_edge $upper 2]
  foreach bus {B_DOUT A_DIN} row $rows {
    set registers [port_registers $sram $bus]
    set used [used_pins $sram $bus]
    if {[llength $registers] != $used} {
      puts "WARNING: [$sram getName] has [llength $registers] registers on $used connected $bus pins"
    }
    place_in_row $registers $row
    lappend band_registers {*}[lmap entry $registers { lindex $entry 0 }]
  }
}
foreach inst $band_registers {
  $inst setPlacementStatus FIRM
}
puts "[llength $band_registers] channel port registers placed"

# wake-up group
# The registers that core_ao clocks form one fenced cluster in the middle of the standard-cell area, where
# controller A is placed beside them, so that the always-on branch stays one short tree.
proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      lappend found $inst {*}[registers_behind [net_of $inst GCLK]]
    } elseif {[is_flop $inst]} {
      lappend found $inst
    }
  }
  return $found
}
set wake_registers [registers_behind [net_of [$block findInst u_gate_core_ao.u_cell] GCLK]]
set wake_area 0
foreach inst $wake_registers {
  set master [$inst getMaster]
  incr wake_area [expr {[$master getWidth] * [$master getHeight]}]
}
set column_edge [[$block getCoreArea] xMin]
foreach sram [instances_of $sram_master] {
  set column_edge [expr {max($column_edge, [[$sram getBBox] xMax] + [dbu $sram_halo_um])}]
}
set core [$block getCoreArea]
set side [expr {round(sqrt($wake_area / $wake_density))}]
set wake_x [expr {($column_edge + [$core xMax] - $side) / 2}]
set wake_y [expr {([$core yMin] + [$core yMax] - $side) / 2}]
set wake_region [odb::dbRegion_create $block wake_group]
$wake_region setRegionType EXCLUSIVE
odb::dbBox_create $wake_region $wake_x $wake_y [expr {$wake_x + $side}] [expr {$wake_y + $side}]
foreach inst $wake_registers {
  $wake_region addInst $inst
}
puts [format "wake-up group: %d registers in %.1f um square at %.1f %.1f um" [llength $wake_registers] \
  [microns $side] [microns $wake_x] [microns $wake_y]]

# spare groups
# Placed before global placement, so that the placer's density sees them.
set spare_groups [place_spares]

# global placement
global_placement -routability_driven -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach inst $band_registers {
  $inst setPlacementStatus PLACED
}

# always-on lane registers
# The strip west of the SRAM column fills up, and the placer put the quiet counters of the outer lanes round the
# column's ends, up to 1 mm east of their lanes' capture registers. The always-on rx_clk branch that reached them
# came 0.48 ns after the other lanes' and set the clock's insertion delay (run r40). An always-on lane register
# that lies far from its lane's capture register goes back beside it, with the logic that feeds only it.
set rx_ao_registers [registers_behind [net_of [$block findInst u_gate_rx_ao.u_cell] GCLK]]
set lane_register_span 300
set moved_lane_cells 0
for {set lane 0} {$lane < 10} {incr lane} {
  set prefix "gen_lane\\\[$lane\\\].u_lane_receiver."
  set capture [$block findInst "${prefix}lane_capture_reg"]
  if {$capture eq "NULL"} {
    fatal "no capture register in lane $lane"
  }
  lassign [$capture getLocation] capture_x capture_y
  set far {}
  foreach inst $rx_ao_registers {
    if {[string first $prefix [$inst getName]] != 0} continue
    lassign [$inst getLocation] x y
    if {abs($x - $capture_x) + abs($y - $capture_y) > [dbu $lane_register_span]} {
      lappend far $inst
    }
  }
  if {[llength $far] > 0} {
    incr moved_lane_cells [llength [move_cluster $far [list $capture_x $capture_y]]]
  }
}
puts "$moved_lane_cells always-on lane cells moved beside their capture registers"

# scan chains by location
source flow/kasos_efc/scan.tcl

# ties next to their loads
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
set shared 0
foreach sram [instances_of $sram_master] {
  incr shared [share_ties $sram]
}
puts "$shared tie cells shared at the SRAMs"

# reset trees
source flow/kasos_efc/reset_tree.tcl

# electrical repair
# The functional constraints hold test_mode and scan_en low, and a constant net is never repaired, so they
# are released for this step to get their buffer trees.
estimate_parasitics -placement
unset_case_analysis [get_ports $test_controls]
repair_design
set_case_analysis 0 [get_ports $test_controls]

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  fatal "[llength $missing] supply pins without a net: [lrange $missing 0 9]"
}

file mkdir $build_dir/reports
report_design_area
report_cell_usage -file $build_dir/reports/3_place_cells.rpt
save_stage $build_dir/3_place.odb
write_layout_boxes $build_dir/3_place.boxes

# congestion estimate
# These adjustments are set here only, because the placer reads them too and would spread the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/3_place_congestion.rpt
