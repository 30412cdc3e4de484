set specified [dict create \
  utilization 0.52 \
  utilization_tolerance 0.01 \
  halo_um 15.0 \
  back_gap_um 10.0 \
  min_channel_um 60.0 \
  min_band_um 30.0 \
  signal_top Metal5 \
  supply_top TopMetal2 \
  sram RM_IHPSG13_2P_256x32_c2_bm_bist \
  scan_excluded {u_controller_a u_controller_b} \
  chains 4 \
  chain_tolerance 0.10 \
  chain_heads {rx_clk {} {} {clk_bc sck}} \
  clock_roots {rx_clk u_controller_b.u_switch.u_cell clk_core u_controller_a.u_switch.u_cell up_clk u_up_clk_mux.u_cell
    clk_bc u_bc_clk_mux.u_cell sck u_sck_mux.u_cell}]

set failures 0
proc result {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-24s %s" $item $detail]
  } else {
    puts [format "FAIL  %-24s %s" $item $detail]
    incr failures
  }
}

proc stop {message} {
  puts "FAIL  $message"
  exit 2
}

proc um {dbu} {
  global dbu_per_micron
  return [expr {double($dbu) / $dbu_per_micron}]
}

proc masters_like {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# settings
if {[catch {source flow/kasos_efc/setup.tcl} error]} {
  stop "cannot read flow/kasos_efc/setup.tcl: $error"
}
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/kasos_efc"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
set place_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$build/3_place.odb"}]
foreach {name value} [list utilization $utilization sram_halo_um $sram_halo_um back_gap_um $back_gap_um \
  min_channel_um $min_channel_um min_band_um $min_band_um max_signal_layer $max_signal_layer \
  max_supply_layer $max_supply_layer] {
  set key [dict get {utilization utilization sram_halo_um halo_um back_gap_um back_gap_um min_channel_um min_channel_um
    min_band_um min_band_um max_signal_layer signal_top max_supply_layer supply_top} $name]
  set wanted [dict get $specified $key]
  if {[string is double -strict $wanted]} {
    set ok [expr {$name in {min_channel_um min_band_um} ? $value >= $wanted : abs($value - $wanted) < 1e-6}]
  } else {
    set ok [expr {$value eq $wanted}]
  }
  result $ok "setting $name" "$value (specified $wanted)"
}

# utilization at the start
foreach path [list $floorplan_db $place_db] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
proc open_database {path} {
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} error] || [$database getChip] eq "NULL"} {
    stop "cannot read $path: $error"
  }
  return [[$database getChip] getBlock]
}
set block [open_database $floorplan_db]
set dbu_per_micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_utilization [expr {($cell_area + $macro_area) / $core_area}]
result [expr {abs($start_utilization - [dict get $specified utilization]) <= [dict get $specified utilization_tolerance]}] \
  "utilization at start" [format "%.2f%% (cells %.0f + SRAMs %.0f over core %.0f um2, specified 52 +- 1)" \
  [expr {100 * $start_utilization}] $cell_area $macro_area $core_area]
set die [$block getDieArea]
result [expr {[$die dx] == [$die dy]}] "square die" [format "%.2f x %.2f um" [um [$die dx]] [um [$die dy]]]

# the rest on the placed design
set block [open_database $place_db]
set tech [[[$block getChip] getDb] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]

# macros: legal, by lane, in facing pairs
set srams {}
foreach sram [masters_like $block [dict get $specified sram]] {
  set numbers [regexp -all -inline {\d+} [regsub -all {RM_IHPSG13\S*} [$sram getName] ""]]
  if {[llength $numbers] != 1} {
    stop "cannot tell the lane of [$sram getName]"
  }
  dict set srams [lindex $numbers 0] $sram
}
result [expr {[lsort -integer [dict keys $srams]] eq {0 1 2 3 4 5 6 7 8 9}}] "SRAM count" "lanes [lsort -integer [dict keys $srams]]"
set legal 1
set detail {}
dict for {lane sram} $srams {
  set box [$sram getBBox]
  if {[$sram getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal 0
    lappend detail "lane $lane not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    set legal 0
    lappend detail "lane $lane off grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0
    lappend detail "lane $lane outside the core"
  }
  dict for {other other_sram} $srams {
    if {$other <= $lane} continue
    set other_box [$other_sram getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set legal 0
      lappend detail "lanes $lane and $other overlap"
    }
  }
}
result $legal "macros legal" [expr {$legal ? "fixed, on the 5 nm grid, inside the core, apart" : [join $detail ", "]}]

set oriented 1
set detail {}
set channels {}
set backs {}
for {set pair 0} {$pair < 5} {incr pair} {
  set lower [dict get $srams [expr {2 * $pair}]]
  set upper [dict get $srams [expr {2 * $pair + 1}]]
  if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
    set oriented 0
    lappend detail "pair $pair: lane [expr {2 * $pair}] [$lower getOrient], lane [expr {2 * $pair + 1}] [$upper getOrient]"
  }
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  if {[$upper_box yMin] <= [$lower_box yMax] || [$upper_box xMin] != [$lower_box xMin]} {
    set oriented 0
    lappend detail "pair $pair not stacked lower then upper"
  }
  lappend channels [list $pair [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]]
  if {$pair > 0} {
    set below [dict get $srams [expr {2 * $pair - 1}]]
    lappend backs [list $pair [$lower_box xMin] [[$below getBBox] yMax] [$lower_box xMax] [$lower_box yMin]]
  }
}
result $oriented "macro orientation" [expr {$oriented ? "lower MX (pins up), upper R0 (pins down) in all five pairs" : [join $detail ", "]}]

# pins face the channel: every signal pin of a pair lies on the channel's edge
set facing 1
foreach channel $channels {
  lassign $channel pair x0 y0 x1 y1
  foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    foreach iterm [[dict get $srams $lane] getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      if {!([$pin yMin] >= $y0 - 1000 && [$pin yMax] <= $y1 + 1000)} {
        set facing 0
      }
    }
  }
}
result $facing "pins face the channel" [expr {$facing ? "all SRAM signal pins within 1 um of their channel" : "signal pins away from the channel"}]

# keep-outs
set halo [expr {round([dict get $specified halo_um] * [$block getDbUnitsPerMicron])}]
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} continue
  set box [$inst getBBox]
  dict for {lane sram} $srams {
    set sram_box [$sram getBBox]
    if {[$box xMin] < [$sram_box xMax] + $halo && [$sram_box xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$sram_box yMax] + $halo && [$sram_box yMin] - $halo < [$box yMax]} {
      incr intruders
      set example [$inst getName]
    }
  }
}
result [expr {$intruders == 0}] "SRAM halos" [expr {$intruders == 0 ? "no cell within [dict get $specified halo_um] um of an SRAM" : "$intruders cells inside halos, such as $example"}]

set narrowest 1e9
set band_narrowest 1e9
set soft_bands 0
foreach channel $channels {
  lassign $channel pair x0 y0 x1 y1
  set narrowest [expr {min($narrowest, [um [expr {$y1 - $y0}]])}]
  set band_narrowest [expr {min($band_narrowest, [um [expr {$y1 - $y0 - 2 * $halo}]])}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      incr soft_bands
      break
    }
  }
}
result [expr {$narrowest >= [dict get $specified min_channel_um]}] "channel height" [format "%.2f um narrowest (at least %.0f)" $narrowest [dict get $specified min_channel_um]]
result [expr {$band_narrowest >= [dict get $specified min_band_um]}] "channel band" [format "%.2f um narrowest between halos (at least %.0f)" $band_narrowest [dict get $specified min_band_um]]
result [expr {$soft_bands == 5}] "soft channel blockages" "$soft_bands of 5 channels"

set blocked 0
set gaps {}
foreach back $backs {
  lassign $back pair x0 y0 x1 y1
  lappend gaps [format %.2f [um [expr {$y1 - $y0}]]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      incr blocked
      break
    }
  }
}
set gap_ok [expr {[llength [lsearch -all -not -exact $gaps [format %.2f [dict get $specified back_gap_um]]]] == 0}]
result [expr {$blocked == 4 && $gap_ok}] "back-to-back gaps" "gaps $gaps um, $blocked of 4 under a placement blockage"

# pads by side
set sides {
  west {^(lane_in|rx_clk)}
  east {^(up_data|up_clk_out)}
  south {^(clk_core|clk_bc|cmd|rst_n)}
  north {^(spi_|scan_|test_mode)}
}
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set expected ""
  dict for {side pattern} $sides {
    if {[regexp $pattern $port]} {
      set expected $side
    }
  }
  if {$expected eq ""} {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend misplaced "$port has no specified side"
    }
    continue
  }
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    lappend misplaced "$port has no pad"
    continue
  }
  set box [$pad getBBox]
  if {[$box xMax] <= [$core xMin]} {
    set side west
  } elseif {[$box xMin] >= [$core xMax]} {
    set side east
  } elseif {[$box yMax] <= [$core yMin]} {
    set side south
  } else {
    set side north
  }
  incr count
  if {$side ne $expected} {
    lappend misplaced "$port on $side, not $expected"
  }
}
result [expr {$count == 40 && [llength $misplaced] == 0}] "pad sides" [expr {[llength $misplaced] == 0 ? "$count ports on their sides" : [join $misplaced ", "]}]

# lane pads level with their channel
set far {}
foreach channel $channels {
  lassign $channel pair x0 y0 x1 y1
  set centre [expr {($y0 + $y1) / 2}]
  foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set pad [$block findInst u_pad_lane_in_$lane]
    if {$pad eq "NULL"} {
      lappend far "no pad u_pad_lane_in_$lane"
      continue
    }
    set box [$pad getBBox]
    set offset [um [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre)}]]
    if {$offset > 160} {
      lappend far [format "lane %d %.0f um off" $lane $offset]
    }
  }
}
result [expr {[llength $far] == 0}] "lane pads by channel" [expr {[llength $far] == 0 ? "each lane pad within 160 um of its channel centre" : [join $far ", "]}]

# clk_core pad below the centre of the clk_core sinks, traced from controller A's switch through the gates
set root "NULL"
foreach inst [$block getInsts] {
  if {[string match "u_controller_a.u_switch*" [$inst getName]]} {
    set root [[$inst findITerm X] getNet]
  }
}
set queue [expr {$root eq "NULL" ? {} : [list $root]}]
set seen [dict create]
set sum 0.0
set sinks 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_s?df} $master] || ($master eq [dict get $specified sram] && $pin eq "B_CLK")} {
      set box [$inst getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr sinks
    } elseif {[regexp {lgcp|buf|inv|mux2} $master] && $pin in {CLK A A0 A1}} {
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set pad [$block findInst u_pad_clk_core]
if {$sinks == 0 || $pad eq "NULL"} {
  result 0 "clk_core pad" "no clk_core sinks traced from u_controller_a, or no u_pad_clk_core"
} else {
  set centre [um [expr {$sum / $sinks}]]
  set pad_x [um [expr {([[$pad getBBox] xMin] + [[$pad getBBox] xMax]) / 2}]]
  result [expr {abs($pad_x - $centre) <= 100 && [[$pad getBBox] yMax] <= [$core yMin]}] "clk_core pad" \
    [format "south, x %.0f um, sinks' centre x %.0f um over %d sinks (within 100 um)" $pad_x $centre $sinks]
}

# supply pads and fillers
set supply_detail {}
set supply_ok 1
foreach side {west east south north} {
  set kinds [dict create sg13g2_IOPadVdd 0 sg13g2_IOPadVss 0 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0]
  foreach pad [masters_like $block sg13g2_IOPad*] {
    if {[[$pad getMaster] getType] eq "PAD_POWER" && [string match "*_${side}*" [$pad getName]]} {
      dict incr kinds [[$pad getMaster] getName]
    }
  }
  if {[dict get $kinds sg13g2_IOPadVdd] < 2 || [dict get $kinds sg13g2_IOPadVss] < 2 || [dict get $kinds sg13g2_IOPadIOVdd] < 1 || [dict get $kinds sg13g2_IOPadIOVss] < 1} {
    set supply_ok 0
  }
  lappend supply_detail "$side [dict values $kinds]"
}
set abutting {}
set pads [masters_like $block sg13g2_IOPad*]
foreach pad $pads {
  if {[[$pad getMaster] getType] ne "PAD_POWER"} continue
  set box [$pad getBBox]
  foreach other $pads {
    if {$other eq $pad} continue
    set other_box [$other getBBox]
    if {([$box xMax] == [$other_box xMin] || [$other_box xMax] == [$box xMin]) && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] ||
        ([$box yMax] == [$other_box yMin] || [$other_box yMax] == [$box yMin]) && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]} {
      lappend abutting "[$pad getName]/[$other getName]"
    }
  }
}
result [expr {$supply_ok && [llength $abutting] == 0}] "supply pads" \
  "[join $supply_detail {, }] (vdd vss iovdd iovss); [expr {[llength $abutting] == 0 ? {a filler beside every supply pad} : "abutting: $abutting"}]"

# scan
# Spare flops stay plain: their clock is tied low until a metal-only change wires them in, and from then on they
# count as plain flops.
set plain {}
set scan 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_s?df} $master]} continue
  if {[string match sg13g2_sdf* $master]} {
    incr scan
    continue
  }
  set clock [$inst findITerm CLK]
  set net [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
  if {[string match spare_g*_flop_* [$inst getName]] && $net ne "NULL" &&
      [regexp {^spare_g\d\d_(low|high)_\d+$} [$net getName]]} {
    incr spare_flops
    continue
  }
  set exempt 0
  foreach prefix [dict get $specified scan_excluded] {
    if {[string match "$prefix.*" [$inst getName]]} {
      set exempt 1
    }
  }
  if {!$exempt} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $plain] == 0 && $scan > 0}] "scan flops" \
  [expr {[llength $plain] == 0 ? "$scan scan flops, every flop outside the controllers and the $spare_flops spare flops" : "[llength $plain] plain flops, such as [lrange $plain 0 2]"}]

# chains, traced from the scan_in pads through SCD pins
# A scan flop belongs to the clock root that reaches its clock pin through gates and buffers.
set roots [dict get $specified clock_roots]
set root_insts {}
foreach {clock name} $roots {
  lappend root_insts [$block findInst $name]
}
set domain_of [dict create]
foreach {clock name} $roots {
  set inst [$block findInst $name]
  set queue [expr {$inst eq "NULL" ? {} : [list [[$inst findITerm X] getNet]]}]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$inst in $root_insts} continue
      if {([string match sg13g2_sdf* $master] && $pin eq "CLK") || ([string match sg13g2_dllrq* $master] && $pin eq "GATE_N")} {
        dict set domain_of $inst $clock
      } elseif {[regexp {^sg13g2_(slgcp|lgcp|buf|inv|dlygate)} $master] && $pin in {CLK A}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}

# scan pins reached from a net through buffers, inverters, delay cells, lockup latches and the AND gates at
# the scan_out pads, with the latches and gates passed on the way
proc scan_successors {net} {
  set found {}
  set stack [list [list $net 0 {} {}]]
  set seen [dict create]
  while {[llength $stack] > 0} {
    set stack [lassign $stack entry]
    lassign $entry net inversions latches gates
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list $inst $inversions $latches $gates]
      } elseif {[string match sg13g2_IOPadOut* $master] && [string match u_pad_scan_out_* [$inst getName]]} {
        lappend found [list $inst $inversions $latches $gates]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dllrq|and2)} $master] && $pin in {A B D}} {
        set more_inversions [expr {$inversions + [string match sg13g2_inv* $master]}]
        set more_latches [expr {[string match sg13g2_dllrq* $master] ? [concat $latches [list $inst]] : $latches}]
        set more_gates [expr {[string match sg13g2_and2* $master] ? [concat $gates [list [list $inst [expr {$pin eq "A" ? "B" : "A"}]]]] : $gates}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend stack [list [$output getNet] $more_inversions $more_latches $more_gates]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops [masters_like $block sg13g2_sdf*]
set stitched 0
foreach flop $scan_flops {
  if {[[$flop findITerm SCD] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {!$stitched} {
  result 0 "scan chains" "not stitched: no SCD pin is connected"
} else {
  set chains {}
  set broken {}
  set in_chain [dict create]
  set end_gates [dict create]
  for {set chain 0} {$chain < [dict get $specified chains]} {incr chain} {
    set pad [$block findInst u_pad_scan_in_$chain]
    set net [expr {$pad eq "NULL" ? "NULL" : [[$pad findITerm p2c] getNet]}]
    set hops {}
    set ended 0
    while {1} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        lappend broken "chain $chain: [llength $next] scan successors after [llength $hops] flops"
        break
      }
      lassign [lindex $next 0] inst inversions latches gates
      if {$inversions % 2} {
        lappend broken "chain $chain inverts before [$inst getName]"
      }
      if {[string match u_pad_scan_out_* [$inst getName]]} {
        if {[$inst getName] ne "u_pad_scan_out_$chain"} {
          lappend broken "chain $chain ends at [$inst getName]"
        }
        dict set end_gates $chain $gates
        set ended 1
        break
      }
      if {[llength $gates] > 0} {
        lappend broken "chain $chain passes an AND gate before [$inst getName]"
      }
      if {[dict exists $in_chain $inst]} {
        lappend broken "chain $chain meets [$inst getName] again"
        break
      }
      dict set in_chain $inst $chain
      lappend hops [list $inst $latches]
      set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} {
      lappend broken "chain $chain does not reach u_pad_scan_out_$chain"
    }
    lappend chains $hops
  }
  set lengths [lmap hops $chains { llength $hops }]
  set total [expr [join $lengths +]]
  set unscanned [expr {[llength $scan_flops] - [dict size $in_chain]}]
  result [expr {[llength $broken] == 0 && $unscanned == 0}] "scan chains" \
    [expr {[llength $broken] == 0 && $unscanned == 0 ? "[llength $chains] chains from scan_in to scan_out through all [llength $scan_flops] scan flops" : \
    "[join [lrange $broken 0 3] {, }][expr {$unscanned ? ", $unscanned scan flops on no chain" : ""}]"}]

  set quarter [expr {[llength $scan_flops] / double([dict get $specified chains])}]
  set balanced 1
  foreach length $lengths {
    if {abs($length - $quarter) > [dict get $specified chain_tolerance] * $quarter} {
      set balanced 0
    }
  }
  result $balanced "scan chain balance" [format "lengths %s for %d scan flops (quarter %.0f +- 10%%)" $lengths [llength $scan_flops] $quarter]

  # a lockup latch, open on the launching clock, at every change of clock and nowhere else
  set changes 0
  set faults {}
  set chain -1
  foreach hops $chains {
    incr chain
    set previous ""
    foreach hop $hops {
      lassign $hop flop latches
      set clock [expr {[dict exists $domain_of $flop] ? [dict get $domain_of $flop] : "none"}]
      if {$clock eq "none"} {
        lappend faults "[$flop getName] has no clock root"
      }
      if {$previous ne ""} {
        set launch [dict get $domain_of $previous]
        if {$launch ne $clock} {
          incr changes
          if {[llength $latches] != 1} {
            lappend faults "chain $chain: $launch to $clock at [$flop getName] through [llength $latches] latches"
          }
        } elseif {[llength $latches] > 0} {
          lappend faults "chain $chain: latch within $clock at [$flop getName]"
        }
        foreach latch $latches {
          set gate [expr {[dict exists $domain_of $latch] ? [dict get $domain_of $latch] : "none"}]
          set reset [[$latch findITerm RESET_B] getNet]
          set tied 0
          if {$reset ne "NULL"} {
            foreach iterm [$reset getITerms] {
              if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
                set tied 1
              }
            }
          }
          if {$gate ne $launch || !$tied} {
            lappend faults "[$latch getName] opens on $gate, launch $launch, reset [expr {$tied ? "high" : "not tied high"}]"
          }
        }
      }
      set previous $flop
    }
  }
  result [expr {[llength $faults] == 0}] "scan lockup latches" \
    [expr {[llength $faults] == 0 ? "$changes clock changes, each through one latch on the launching clock" : [join [lrange $faults 0 3] {, }]}]

  # chain 0 opens with every rx_clk flop, chain 3 with every clk_bc and sck flop, clk_core fills the rest
  set heads [dict get $specified chain_heads]
  set faults {}
  set chain -1
  foreach hops $chains {
    incr chain
    set wanted [lindex $heads $chain]
    set head {}
    set rest {}
    foreach hop $hops {
      set clock [dict get $domain_of [lindex $hop 0]]
      if {[llength $rest] == 0 && $clock ne "clk_core"} {
        lappend head $clock
      } else {
        lappend rest $clock
      }
    }
    foreach clock [lsort -unique $head] {
      if {$clock ni $wanted} {
        lappend faults "chain $chain opens with $clock"
      }
    }
    foreach clock [lsort -unique $rest] {
      if {$clock ne "clk_core"} {
        lappend faults "chain $chain holds $clock after clk_core"
      }
    }
    foreach clock $wanted {
      set count 0
      dict for {flop flop_clock} $domain_of {
        if {$flop_clock eq $clock && [string match sg13g2_sdf* [[$flop getMaster] getName]]} {
          incr count
        }
      }
      if {[llength [lsearch -all $head $clock]] != $count} {
        lappend faults "chain $chain opens with [llength [lsearch -all $head $clock]] of $count $clock flops"
      }
    }
  }
  result [expr {[llength $faults] == 0}] "scan chain grouping" \
    [expr {[llength $faults] == 0 ? "chain 0 opens with rx_clk, chain 3 with clk_bc and sck, clk_core fills every chain" : [join [lrange $faults 0 3] {, }]}]

  # ends, and the controllers kept out
  set faults {}
  set chain -1
  foreach hops $chains {
    incr chain
    set last [lindex $hops end 0]
    if {$last ne "" && [string match *stage_1* [$last getName]]} {
      lappend faults "chain $chain ends on [$last getName]"
    }
    foreach hop $hops {
      set flop [lindex $hop 0]
      foreach prefix [dict get $specified scan_excluded] {
        if {[string match "$prefix.*" [$flop getName]]} {
          lappend faults "chain $chain holds [$flop getName]"
        }
      }
    }
  }
  result [expr {[llength $faults] == 0}] "scan chain ends" \
    [expr {[llength $faults] == 0 ? "no chain ends on a synchronizer's first stage, no controller register scanned" : [join [lrange $faults 0 3] {, }]}]

  # scan_out low in functional mode: each chain reaches its pad through an AND whose other input is test_mode
  set gated 0
  dict for {chain gates} $end_gates {
    if {[llength $gates] != 1} continue
    lassign [lindex $gates 0] gate pin
    set net [[$gate findITerm $pin] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver getName] eq "u_pad_test_mode" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [$driver getName] eq "u_pad_test_mode"} {
      incr gated
    }
  }
  result [expr {$gated == [dict get $specified chains]}] "scan_out gating" \
    "$gated of [dict get $specified chains] chains reach scan_out through an AND with test_mode"
}

# routing layers
set signal_top [[$tech findLayer [dict get $specified signal_top]] getRoutingLevel]
set supply_top [[$tech findLayer [dict get $specified supply_top]] getRoutingLevel]
set max_layer [$block getMaxRoutingLayer]
result [expr {$max_layer == $signal_top}] "signal layers" "highest signal routing level $max_layer ([dict get $specified signal_top] is $signal_top)"
set highest 0
set too_high {}
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set level [$layer getRoutingLevel]
      if {$special} {
        set highest [expr {max($highest, $level)}]
      } elseif {$level > $signal_top} {
        lappend too_high [$net getName]
      }
    }
  }
}
result [expr {$highest == $supply_top && [llength $too_high] == 0}] "supply layers" \
  "power grid up to routing level $highest ([dict get $specified supply_top] is $supply_top)[expr {[llength $too_high] ? ", signal wires above [dict get $specified signal_top]: [lrange $too_high 0 4]" : ""}]"

# every SRAM crossed by Metal5 straps on both supplies
set reached 0
set metal5 [$tech findLayer Metal5]
dict for {lane sram} $srams {
  set box [$sram getBBox]
  set nets {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] eq $metal5 && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
            [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax] && [$wire getDX] >= 0.9 * [$box getDX]} {
          lappend nets $name
        }
      }
    }
  }
  if {[llength [lsearch -all $nets VDD]] >= 2 && [llength [lsearch -all $nets VSS]] >= 2} {
    incr reached
  }
}
result [expr {$reached == 10}] "SRAM straps" "$reached of 10 SRAMs crossed by at least two Metal5 straps of each supply"

set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $open] == 0}] "supply pins" [expr {[llength $open] == 0 ? "every supply pin on a net" : "[llength $open] open, such as [lrange $open 0 2]"}]

puts [expr {$failures == 0 ? "check_floorplan: PASS" : "check_floorplan: FAIL ($failures)"}]
exit [expr {$failures == 0 ? 0 : 1}]
