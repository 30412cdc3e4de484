source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

# The read paths are judged with the slow corner alone: with both corners loaded the timer read them up to
# 0.18 ns worse than sign-off's one-corner timing does.
load_stage $build_dir/4_1_tree.odb slow
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set ::clock_tree_built 1
read_mode_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# earliest and latest clk_core sinks, the bounds of every change
set core_first 1e9
set core_last -1e9
foreach sink [clock_sink_pins] {
  if {"clk_core" in [lmap item [get_property $sink clocks] { get_name $item }]} {
    set core_first [expr {min($core_first, [clock_arrival $sink])}]
    set core_last [expr {max($core_last, [clock_arrival $sink])}]
  }
}

# SRAM clock stages
# The tree builder clusters the SRAM clock pins apart from the registers, and one sg13g2_buf_4 leaf drove the
# spread buffers of several SRAMs along the column at the end of a long wire, 0.48 ns from the buffer before it
# at the slow corner, which put lane 0's B_CLK among the latest sinks with no room behind it for its registers. A buffer on a B_CLK path whose stage takes longer
# than sram_clock_stage is made stronger, as long as no B_CLK it drives comes before the earliest clk_core sink.
# The tree's shape, and so its common path, stays as it is.
set sram_clock_stage 0.15
set stronger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set strobes [lmap sram [instances_of $sram_master] { get_pins [$sram getName]/B_CLK }]
set resized 0
foreach sram [instances_of $sram_master] {
  set iterm [$sram findITerm B_CLK]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![regexp {^(clkbuf_|clock_spread_)} [$buffer getName]]} break
    while {[dict exists $stronger [[$buffer getMaster] getName]]} {
      set stage [expr {[clock_arrival [get_pins [$buffer getName]/X]] - [clock_arrival [get_pins [$buffer getName]/A]]}]
      if {$stage <= $sram_clock_stage} break
      # a swap drops the estimated parasitics of the cell's nets, so they are estimated again
      set master [$buffer getMaster]
      $buffer swapMaster [[ord::get_db] findMaster [dict get $stronger [$master getName]]]
      estimate_parasitics -placement
      if {[tcl::mathfunc::min {*}[lmap strobe $strobes { clock_arrival $strobe }]] < $core_first} {
        $buffer swapMaster $master
        estimate_parasitics -placement
        break
      }
      incr resized
    }
    set iterm [$buffer findITerm A]
  }
}
puts "$resized clock buffers on the B_CLK paths made stronger"


# SRAM read
# B_DOUT settles late in the cycle after B_CLK, and the tree clocked each band's read_data registers ahead of
# its B_CLK once derates and pessimism were counted (run r32), so the registers' leaves are moved later until the
# band's reads reach sram_read_slack, which puts B_CLK 0.1 to 0.3 ns ahead of the registers. B_CLK is left where
# it is, since a higher tap would widen the skew window and shorten the common path.
set sram_read_slack 0.4
set sram_read_overshoot 0.1
proc read_slack {strobe pins} {
  return [get_property [lindex [find_timing_paths -path_delay max -from $strobe -to $pins -group_path_count 1] 0] slack]
}

set read_delays 0
foreach sram [instances_of $sram_master] {
  set registers [lmap entry [port_registers $sram B_DOUT] { lindex $entry 0 }]
  if {[llength $registers] != [used_pins $sram B_DOUT]} {
    fatal "[$sram getName]: [llength $registers] registers on [used_pins $sram B_DOUT] connected B_DOUT pins"
  }
  set strobe [get_pins [$sram getName]/B_CLK]
  set all_data [lmap register $registers { get_pins [$register getName]/D }]
  set before [read_slack $strobe $all_data]
  set leaves [dict create]
  foreach register $registers {
    set clock [$register findITerm CLK]
    dict lappend leaves [$clock getNet] $clock
  }
  dict for {net pins} $leaves {
    set clock_pins [lmap pin $pins { get_pins [pin_name $pin] }]
    set data_pins [lmap pin $pins { get_pins [[$pin getInst] getName]/D }]
    set box [[lindex $pins 0] getBBox]
    set location [list [microns [$box xMin]] [microns [$box yMin]]]
    set slow_edge 0
    for {set step 0} {$step < 12} {incr step} {
      set need [expr {$sram_read_slack - [read_slack $strobe $data_pins]}]
      set latest [tcl::mathfunc::max {*}[lmap pin $clock_pins { clock_arrival $pin }]]
      set room [expr {$core_last + $sram_read_overshoot - $latest}]
      if {$need <= 0} break
      # a delay cell leaves room for the buffer that follows it
      set chosen ""
      foreach {cell delay} $clock_delay_cells {
        set reserve [expr {[string match *dlygate* $cell] ? 0.12 : 0.0}]
        if {$delay <= min($need + 0.05, $room - $reserve)} {
          set chosen $cell
          break
        }
      }
      if {$chosen eq ""} break
      insert_buffer -buffer_cell $chosen -load_pins $clock_pins -location $location \
        -buffer_name read_delay_${read_delays}_ -net_name read_delay_${read_delays}_
      incr read_delays
      set slow_edge [string match *dlygate* $chosen]
    }
    # delay cells have slow edges, so the registers get a buffer of their own last
    if {$slow_edge} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pins -location $location \
        -buffer_name read_delay_${read_delays}_ -net_name read_delay_${read_delays}_
      incr read_delays
    }
  }
  set arrivals [lmap register $registers { clock_arrival [get_pins [$register getName]/CLK] }]
  puts [format "%s: B_CLK %.3f ns, read_data registers %.3f to %.3f ns, read slack %+.3f to %+.3f ns" [$sram getName] \
    [clock_arrival $strobe] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $before \
    [read_slack $strobe $all_data]]
}
puts "$read_delays cells on the read_data leaves, latest clk_core sink [format %.3f $core_last] ns"

set_placement_padding -global -left 1 -right 1
set_placement_padding -instances [get_cells spare_g*] -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect
save_stage $build_dir/4_1_read.odb
