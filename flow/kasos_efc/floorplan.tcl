source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

# leftover mapping buffers
set buffers [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]
if {[llength $buffers] > 0} {
  remove_buffers $buffers
}

# enable gates open in shift
set scan_enable [net_of [$block findInst u_pad_scan_en] p2c]
if {$scan_enable eq "NULL"} {
  fatal "u_pad_scan_en drives no net"
}
foreach gate [instances_of $enable_gate] {
  if {[string match enable_gate_* [$gate getName]]} {
    set pin [$gate findITerm SCE]
    $pin disconnect
    $pin connect $scan_enable
  }
}

# scan flops
# scan_replace crashes once the power grid exists, so it runs first.
set controller_cells [get_cells [lmap prefix $scan_excluded { string cat $prefix .* }]]
set_dont_touch $controller_cells
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix
scan_replace
unset_dont_touch $controller_cells
set plain_flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![string match sg13g2_sdf* [[$inst getMaster] getName]] && ![is_controller_register $inst]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  fatal "flops left without scan: [lrange $plain_flops 0 9]"
}
foreach flop [instances_of sg13g2_sdf*] {
  [$flop findITerm SCE] connect $scan_enable
}

# core size from the scanned cell area
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
  }
}
set srams [instances_of $sram_master]
if {[llength $srams] != 10} {
  fatal "expected 10 $sram_master, found [llength $srams]"
}
# The die stays 2,466 um square, the ceiling of the sign-off limits, and the core takes what the pad ring, the bond
# offset and a 15.2 um margin for the core ring leave; its corner is snapped up to the rows and tracks, so the
# margins run from 14.02 um (north) to 16.42 um (south).
set core_side $core_side_um
set die_side [snap_up [expr {$core_side + 2 * ($pad_ring_um + $bond_offset_um + $core_margin_um)}] 2.0]
set core_x [snap_up [expr {($die_side - $core_side) / 2}] $track_pitch_x]
set row_height [microns [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]]
set core_y [snap_up [expr {($die_side - $core_side) / 2}] $row_height]
puts [format "cell area %.0f um2, SRAM area %.0f um2, core %.2f um, die %.2f um, utilization %.2f%%" $cell_area $sram_area \
  $core_side $die_side [expr {100.0 * ($cell_area + $sram_area) / ($core_side * $core_side)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM column
# Pair j holds lane 2j below its channel (MX, pins up) and lane 2j+1 above it (R0, pins down).
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
set channel [snap_down [expr {($core_side - 10 * $sram_height - 4 * $back_gap_um - 2 * $column_end_um) / 5}] 0.01]
if {$channel < $min_channel_um} {
  fatal [format "the SRAM column does not fit: channel %.2f um, at least %.0f um needed" $channel $min_channel_um]
}
if {$channel - 2 * $sram_halo_um < $min_band_um} {
  fatal [format "channel band %.2f um is under %.0f um" [expr {$channel - 2 * $sram_halo_um}] $min_band_um]
}
set column_x [snap_up [expr {$core_x + $column_offset_um}] $track_pitch_x]
set pair_pitch [expr {2 * $sram_height + $channel + $back_gap_um}]
set channel_centres {}
foreach sram $srams {
  set lane [lane_of $sram]
  set pair [expr {$lane / 2}]
  set pair_y [expr {$core_y + $column_end_um + $pair * $pair_pitch}]
  if {$lane % 2 == 0} {
    place_macro -macro_name [$sram getName] -location [list $column_x $pair_y] -orientation MX -exact
  } else {
    set y [expr {$pair_y + $sram_height + $channel}]
    place_macro -macro_name [$sram getName] -location [list $column_x $y] -orientation R0 -exact
  }
  $sram setPlacementStatus FIRM
}
for {set pair 0} {$pair < 5} {incr pair} {
  set bottom [expr {$core_y + $column_end_um + $pair * $pair_pitch + $sram_height}]
  lappend channel_centres [expr {$bottom + $channel / 2}]

  # band between the halos, kept for the pair's port registers
  set band [list $column_x [expr {$bottom + $sram_halo_um}] \
    [expr {$column_x + $sram_width}] [expr {$bottom + $channel - $sram_halo_um}]]
  create_blockage -region $band -soft

  # backs of neighbouring pairs
  if {$pair < 4} {
    set back [expr {$bottom + $channel + $sram_height}]
    create_blockage -region [list $column_x $back [expr {$column_x + $sram_width}] [expr {$back + $back_gap_um}]]
  }
}
cut_rows -halo_width_x $sram_halo_um -halo_width_y $sram_halo_um
puts [format "channel %.2f um, band %.2f um, column at x %.2f um" $channel [expr {$channel - 2 * $sram_halo_um}] $column_x]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_ring_um
make_fake_io_site -name IOLibCSite -width $pad_ring_um -height $pad_ring_um
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $bond_offset_um

set sides [dict create west {} east {} south {} north {}]
set supplies [dict create west {} east {} south {} north {}]
foreach pad [instances_of sg13g2_IOPad*] {
  set name [$pad getName]
  set port [pad_port $pad]
  if {[[$pad getMaster] getType] eq "PAD_POWER"} {
    if {![regexp {_(west|east|south|north)(_\d+)?$} $name -> side]} {
      fatal "no side in the name of supply pad $name"
    }
    dict lappend supplies $side $pad
    continue
  }
  switch -regexp -- $port {
    {^(lane_in|rx_clk)} { set side west }
    {^(up_data|up_clk_out)} { set side east }
    {^(clk_core|clk_bc|cmd|rst_n)} { set side south }
    {^(spi_|scan_|test_mode)} { set side north }
    default { fatal "no side for pad $name (port '$port')" }
  }
  dict set sides $side $port $pad
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [pad_of_port $bterm] eq ""} {
    fatal "port [$bterm getName] has no pad"
  }
}
set row_start [expr {$bond_offset_um + $pad_ring_um}]
set row_end [expr {$die_side - $bond_offset_um - $pad_ring_um}]
set centre [expr {$die_side / 2.0}]

# west: lane pairs level with their channel, rx_clk between lanes 4 and 5 at the middle pair
set west [dict get $sides west]
set targets {}
for {set pair 0} {$pair < 5} {incr pair} {
  set y [lindex $channel_centres $pair]
  set offset [expr {$pair == 2 ? 80.0 : 40.0}]
  lappend targets [dict get $west "lane_in\[[expr {2 * $pair}]\]"] [expr {$y - $offset}]
  lappend targets [dict get $west "lane_in\[[expr {2 * $pair + 1}]\]"] [expr {$y + $offset}]
  if {$pair == 2} {
    lappend targets [dict get $west rx_clk] $y
  }
}
set gaps [list [expr {($row_start + [lindex $channel_centres 0] - 40) / 2}]]
for {set pair 0} {$pair < 4} {incr pair} {
  lappend gaps [expr {([lindex $channel_centres $pair] + [lindex $channel_centres [expr {$pair + 1}]]) / 2}]
}
lappend gaps [expr {([lindex $channel_centres 4] + 40 + $row_end) / 2}]
foreach pad [supply_order [dict get $supplies west]] y $gaps {
  if {$pad eq "" || $y eq ""} {
    fatal "west side: [llength [dict get $supplies west]] supply pads for [llength $gaps] gaps"
  }
  lappend targets $pad $y
}
place_pad_row IO_WEST $targets $supply_pad_gap_um

# east: up_data with up_clk_out in the middle, around the die centre
set east [dict get $sides east]
set targets {}
set lanes [lsort -dictionary [dict keys $east up_data*]]
set half [expr {[llength $lanes] / 2}]
set order [concat [lrange $lanes 0 [expr {$half - 1}]] up_clk_out [lrange $lanes $half end]]
foreach port $order {
  lappend targets [dict get $east $port] [expr {$centre + ([lsearch $order $port] - $half) * 80.0}]
}
lappend targets {*}[spread [supply_order [dict get $supplies east]] $row_start $row_end]
place_pad_row IO_EAST $targets $supply_pad_gap_um

# south: clk_core below the estimated centre of its sinks, east of the SRAM column
set south [dict get $sides south]
set clock_x [expr {($column_x + $sram_width + $core_x + $core_side) / 2}]
set targets [list [dict get $south clk_core] $clock_x [dict get $south rst_n] [expr {$clock_x + 200}]]
set x [expr {$clock_x - 400}]
foreach port [list clk_bc {cmd[1]} {cmd[0]}] {
  lappend targets [dict get $south $port] $x
  set x [expr {$x + 80}]
}
lappend targets {*}[spread [supply_order [dict get $supplies south]] $row_start $row_end]
place_pad_row IO_SOUTH $targets $supply_pad_gap_um

# north: test pins west, SPI east
set north [dict get $sides north]
set order {}
foreach pattern {scan_in* scan_clk scan_en test_mode scan_out* spi_sck spi_cs_n spi_mosi spi_miso} {
  lappend order {*}[lsort -dictionary [dict keys $north $pattern]]
}
set targets [spread [lmap port $order { dict get $north $port }] $row_start $row_end]
lappend targets {*}[spread [supply_order [dict get $supplies north]] $row_start $row_end]
place_pad_row IO_NORTH $targets $supply_pad_gap_um

place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [lmap pad [instances_of sg13g2_IOPad*] { $pad getName }]
remove_io_rows

# power grid
# The Metal1 rails reach TopMetal1 through via stacks. Metal5 straps run along the rows, so they would
# cut those stacks (PDN-0178), and they are kept to the SRAMs, where there are no rails.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $core_ring_width -spacings $core_ring_spacing \
  -core_offsets $core_ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $top_strap_pitch -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_strap_width -pitch $top_strap_pitch -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The SRAMs' supply pins run upright on Metal4, crossed here by Metal5 straps.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $sram_strap_pitch -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# checks
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  fatal "[llength $missing] supply pins without a net: [lrange $missing 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macros $sram_master

report_design_area
save_stage $build_dir/2_floorplan.odb
