source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl
source flow/lib/reroute.tcl

# Last ECO round: slew and capacitance on the routed wires. Wires that placement estimates took as short came
# out longer once routed (a lane register driving 470 fF, run r10), so repair reads the extracted parasitics
# here, each corner at sign-off's capacitance scale.
set stage_in 5_eco
set stage_out 5_eco_electrical
# The slow corner's file carries sign-off's capacitance scale, so the margin is left for the growth of nets that
# later rounds reroute: an a21oi_1 driving 660 um read 1.99 ns of slew here and 2.28 ns on the final wires (run r19).
# It stays at 25 because run r27 was correlated on slack only, not on slew or capacitance.
set electrical_margin 25
set clock_slew_limit 0.18
exec env STAGE=$stage_in openroad -no_init -exit flow/lib/extract.tcl > $build_dir/${stage_in}_extract.log 2>@ stderr
load_stage $build_dir/$stage_in.odb {slow fast}
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_mode_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${stage_in}_$corner.spef
}

# the pads' own nets to the ports are the board's and stay as they are
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
    [$bterm getNet] setDoNotTouch 1
    lappend port_nets [$bterm getNet]
  }
}

puts "before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

set snapshot [netlist_snapshot]

# drivers on extracted load
# repair_design buffers by its own wire estimate. It put a sg13g2_buf_1 in front of 2 mm of routed wire (493 fF
# at sign-off, limit 300 fF) and left a register driving 345 fF alone (run r12). A driver whose extracted load
# comes within the margin of its Liberty limit is sized up first, and repair takes no sg13g2_buf_1.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
set_dont_use $dont_use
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
set headroom [expr {1 - $electrical_margin / 100.0}]
set sized {}
foreach net [get_nets *] {
  set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
  set dbnet [sta::sta_to_db_net $net]
  if {$load < 0.1 || [$dbnet getSigType] ne "SIGNAL" || $dbnet in $port_nets} continue
  foreach iterm [$dbnet getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $limits $master] || $load <= [dict get $limits $master] * $headroom} continue
    if {![regexp {^(.*)_(\d+)$} $master -> base size]} continue
    foreach bigger [lsort -integer [dict get $sizes $base]] {
      if {$bigger > $size && $load <= [dict get $limits ${base}_$bigger] * $headroom} {
        replace_cell [$inst getName] ${base}_$bigger
        lappend sized [format "%s %s %.0f fF" [$inst getName] ${base}_$bigger [expr {$load * 1000}]]
        break
      }
    }
  }
}

# SRAM inputs
# The macro inputs allow 0.595 ns of slew, and sign-off's extraction put two write-address pins 20 ps over it
# behind sg13g2_sdfrbpq_1 registers (run r15). Drivers of the smallest size that feed an SRAM input go one up.
foreach sram [instances_of $sram_master] {
  foreach pin [$sram getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    foreach iterm [[$pin getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(.*)_1$} $master -> base] && [dict exists $limits ${base}_2] && "${base}_2" ni $dont_use} {
        replace_cell [$inst getName] ${base}_2
        lappend sized [format "%s %s at %s" [$inst getName] ${base}_2 [$pin getName]]
      }
    }
  }
}
# drivers of other sizes one up where the SRAM pin's slew comes within the margin, as a sg13g2_buf_2 440 um
# from B_ADDR[0] of lane 7 did (0.602 ns against 0.595 ns at sign-off, run r16)
foreach sram [instances_of $sram_master] {
  foreach pin [$sram getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    set sta_pin [get_pins "[$sram getName]/[[$pin getMTerm] getName]"]
    set slew [expr {max([get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
    if {$slew < 0.595 * $headroom} continue
    foreach iterm [[$pin getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_(\d+)$} $master -> base size] || ![dict exists $sizes $base]} continue
      foreach bigger [lsort -integer [dict get $sizes $base]] {
        if {$bigger > $size} {
          replace_cell [$inst getName] ${base}_$bigger
          lappend sized [format "%s %s at %s, %.3f ns" [$inst getName] ${base}_$bigger [$pin getName] $slew]
          break
        }
      }
    }
  }
}
puts "[llength $sized] drivers sized up on extracted load and at SRAM inputs"
foreach line $sized {
  puts "  $line"
}

# Constant nets are never repaired, so the test controls and scan_clk, which func holds, are released here. The
# scan_clk pad drove its 4 mm net to the clock switches with 1.53 ns of slew against its 1.2 ns limit (run r14),
# and repair alone put two sg13g2_buf_2 on it, 1.6 ns of clock path that sign-off's maximum RC slowed by more
# than the hold margin (run r16). A strong buffer at the core edge below the pad drives the net first.
global_route -start_incremental
set pad_box [[$block findInst u_pad_scan_clk] getBBox]
insert_buffer -net [[net_of [$block findInst u_pad_scan_clk] p2c] getName] -buffer_cell sg13g2_buf_16 \
  -location [list [microns [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]] [microns [expr {[[$block getCoreArea] yMax] - [dbu 4]}]]] \
  -buffer_name scan_clock_drive_ -net_name scan_clock_net_
unset_case_analysis [get_ports "$test_controls scan_clk"]
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
set_case_analysis 0 [get_ports "$test_controls scan_clk"]

# scan_clk buffers
# repair_design sizes the buffers that split the scan_clk net for slew alone: two sg13g2_buf_2 drove 341 and
# 166 fF between the drive buffer and the clock muxes, 1.4 ns at the slow corner in the launch of spi_miso in
# shift, whose setup fell to +0.281 ns (run r28). Every buffer between the pad and the muxes takes sg13g2_buf_8.
set scan_clock_buffers 0
set waiting [list [net_of [$block findInst u_pad_scan_clk] p2c]]
while {[llength $waiting] > 0} {
  set waiting [lassign $waiting net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} continue
    if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      replace_cell [$inst getName] sg13g2_buf_8
      incr scan_clock_buffers
    }
    lappend waiting [net_of $inst X]
  }
}
puts "$scan_clock_buffers scan_clk buffers sized up to sg13g2_buf_8"

# Clock slew: a leaf buffer behind an enable gate whose cluster lies along a channel drove up to 264 ps at
# typical (limit 150 ps, run r11). Those buffers are sized up, which repair_design leaves alone on clocks, and
# so are the buffers of the flow's own trees.
set resized {}
foreach inst [$block getInsts] {
  if {![regexp {^(enable_gate_.*_(drive|leaf_)|clkbuf_|(rx_ao|core_ao|lane[0-9])_tree_)} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} continue
  set output [get_pins [$inst getName]/X]
  set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
  if {$slew > $clock_slew_limit} {
    set bigger [dict get {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16} $master]
    replace_cell [$inst getName] $bigger
    lappend resized $inst
  }
}
puts "[llength $resized] clock buffers sized up"

# far leaf drivers
proc is_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Some tree nets reach a tight group of lane registers on the west strip from a buffer legalized east of the
# SRAM column, and their long wire gave 13 clock pins over 150 ps at typical (run r16). A register-level clock
# net whose driver stands farther than the gate span from its sinks gets a buffer beside them. The tree
# builder's dummy loads (clkload*, an inverter with no output net) stay on the driver's net: one of them beside
# the driver made this step pass over a net that ran 1 mm to six rx_ao registers of lanes 8 and 9 (210 ps at
# typical, run r18).
set far_leaves 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_|clock_spread_)} [$inst getName]]} continue
  set net [net_of $inst X]
  if {$net eq "NULL"} continue
  set sinks {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![is_flop [$iterm getInst]]} {
      if {[is_dummy_load [$iterm getInst]]} continue
      set sinks {}
      break
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    lappend sinks $iterm
  }
  if {[llength $sinks] == 0} continue
  set x [expr {round($x / [llength $sinks])}]
  set y [expr {round($y / [llength $sinks])}]
  set box [$inst getBBox]
  if {abs([$box xMin] - $x) + abs([$box yMin] - $y) <= [dbu 300]} continue
  insert_buffer -buffer_cell sg13g2_buf_8 -location [list [microns $x] [microns $y]] \
    -load_pins [lmap iterm $sinks { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
    -buffer_name clock_near_${far_leaves}_ -net_name clock_near_net_${far_leaves}_
  incr far_leaves
}
puts "$far_leaves leaf buffers put beside sinks far from their driver"

# rx_clk skew on the routed wires
# Routing left the lane registers behind the lane gates 0.1 to 0.2 ns later than the tree stage saw them, so
# rx_clk spread over 0.72 ns at sign-off (run r15). The tree's balance runs again on the extracted parasitics.
balance_clock rx_clk [$block findInst u_controller_b.u_switch.u_cell] X $clock_skew_window {} "" $rx_clock_headroom

# clk_core skew on the routed wires
# Balancing never delays a B_CLK pin, and routing brought lane 8's B_CLK 0.38 ns earlier than the tree stage had
# estimated, 0.71 ns before the latest read_data register against the 0.7 ns limit (run r40). A B_CLK that lies
# more than sram_clock_window before the latest clk_core register gets buffers on its pin, as long as its reads
# keep sram_read_floor of slack, since each buffer delays the read by as much as the strobe.
set sram_clock_window 0.62
set sram_read_floor 0.2
set core_latest -1e9
foreach sink [clock_sink_pins] {
  if {[string match */B_CLK [get_full_name $sink]]} continue
  if {"clk_core" in [lmap item [get_property $sink clocks] { get_name $item }]} {
    set core_latest [expr {max($core_latest, [clock_arrival $sink])}]
  }
}
set strobe_delays 0
foreach sram [instances_of $sram_master] {
  set strobe [get_pins [$sram getName]/B_CLK]
  set data [lmap entry [port_registers $sram B_DOUT] { get_pins [[lindex $entry 0] getName]/D }]
  set box [[$sram findITerm B_CLK] getBBox]
  set before [clock_arrival $strobe]
  for {set step 0} {$step < 4} {incr step} {
    set slack [get_property [lindex [find_timing_paths -path_delay max -from $strobe -to $data -group_path_count 1] 0] slack]
    if {[clock_arrival $strobe] >= $core_latest - $sram_clock_window || $slack < $sram_read_floor + 0.1} break
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $strobe -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name strobe_delay_${strobe_delays}_ -net_name strobe_delay_net_${strobe_delays}_
    incr strobe_delays
  }
  puts [format "%s: B_CLK %.3f to %.3f ns, read slack %+.3f ns" [$sram getName] $before [clock_arrival $strobe] \
    [get_property [lindex [find_timing_paths -path_delay max -from $strobe -to $data -group_path_count 1] 0] slack]]
}
puts [format "%d buffers on B_CLK pins, latest clk_core register %.3f ns" $strobe_delays $core_latest]

# scan_clk into the sck mux
# In shift the SPI registers clock on scan_clk through the short sck tree, 1.31 ns ahead of the mean of the scan
# port registers against a 1.2 ns limit (run r15). A delay cell on the mux's scan input moves them in the test
# modes only, since func takes spi_sck through the other input. Two cells (sg13g2_dlygate4sd3_1 and
# sg13g2_dlygate4sd1_1, about 1 ns at the slow corner) moved the falling-edge spi_miso register as far and left
# its output 0.053 ns short of the tester's budget (run r18). One sg13g2_dlygate4sd2_1, about 0.4 ns at the slow
# corner, left the port skew at 1.194 ns in run r46 and at 1.348 ns in run r47, where the mean of the port
# registers came 0.13 ns later with rx_clk; one sg13g2_dlygate4sd3_1, about 0.65 ns, moves the SPI registers
# 0.25 ns further, out of the 1.65 ns that spi_miso's output kept in shift in r47.
set box [[$block findInst u_sck_mux.u_cell] getBBox]
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_sck_mux.u_cell/A1] \
  -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name scan_sck_delay_0_ \
  -net_name scan_sck_delayed_0_

# test-mode port hold
# In shift and capture the SPI registers clock behind the delay cells above, and sign-off's maximum RC on the
# long scan_clk net put spi_mosi into request_address[0] 0.038 ns short at the slow corner (run r16), where the
# hold round had read it 0.2 ns or more clear here. Paths from the SPI inputs get delay cells up to 0.5 ns, their
# endpoints in name order, as in the hold rounds.
read_mode_constraints $sdc_dir/shift.sdc
set_propagated_clock [all_clocks]
set endpoints {}
foreach path [find_timing_paths -path_delay min -from [get_ports {spi_mosi spi_cs_n}] -group_path_count 100 -slack_max 0.5] {
  set endpoint [get_property $path endpoint]
  lappend endpoints [list [get_full_name $endpoint] $endpoint]
}
set port_holds 0
foreach entry [lsort -unique -index 0 $endpoints] {
  set endpoint [lindex $entry 1]
  set box [[sta::sta_to_db_pin $endpoint] getBBox]
  for {set step 0} {$step < 3 && [get_property $endpoint slack_min] < 0.5} {incr step} {
    insert_buffer -buffer_cell $hold_delay_cell -load_pins $endpoint -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name port_hold_${port_holds}_ -net_name port_hold_net_${port_holds}_
    incr port_holds
  }
}
puts "$port_holds delay cells on paths from the SPI inputs in shift"

# In capture rst_n passes the reset synchronizers and reaches the registers directly against a 8.3 ns up_clk,
# a recovery check that no ECO round repairs (0.29 ns short in run r11).
read_mode_constraints $sdc_dir/capture.sdc
set_propagated_clock [all_clocks]
puts "capture before repair"
report_worst_slack -max
# No setup round follows, so capture is repaired to the rounds' own setup margin (0.3 ns from run r27's
# correlation) to keep the 0.258 ns target in this mode too.
if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -verbose} message]} {
  puts "capture setup repair stopped: $message"
}
report_worst_slack -max

# legalize and reroute, with the nets of resized cells
reroute_changes $snapshot $stage_out -resized
foreach net $port_nets {
  $net setDoNotTouch 0
}
global_connect
save_stage $build_dir/$stage_out.odb
