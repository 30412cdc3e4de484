# Sourced by place.tcl after global placement, so that the chains follow the placed flops.

set scan_roots {
  rx_clk u_controller_b.u_switch.u_cell
  clk_core u_controller_a.u_switch.u_cell
  up_clk u_up_clk_mux.u_cell
  clk_bc u_bc_clk_mux.u_cell
  sck u_sck_mux.u_cell
}
set scan_column_um 40.0
set lockup_latch sg13g2_dllrq_1

# scan flops reached from a clock root through gates and buffers, stopping at the other roots
proc domain_flops {root stops} {
  set queue [list [net_of $root X]]
  set seen [dict create]
  set flops {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$inst in $stops} continue
      if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {lgcp|buf|inv} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# Snake through columns from west to east, up one column and down the next, ending at the top of the last one,
# on the side of the scan_out pads. The SRAMs block Metal1 to Metal4, so a hop from one channel to the next
# went round the end of the column (36 port register nets of 1.2 mm on average against 0.6 mm, run r12). The
# flops between the SRAMs form one column instead, taken channel by channel and along each channel in turn.
set sram_boxes [lmap sram [instances_of $sram_master] { $sram getBBox }]
set sram_west [tcl::mathfunc::min {*}[lmap box $sram_boxes { $box xMin }]]
set sram_east [tcl::mathfunc::max {*}[lmap box $sram_boxes { $box xMax }]]
set sram_tops [lsort -integer [lmap box $sram_boxes { $box yMax }]]

proc snake_order {flops column} {
  global sram_west sram_east sram_tops
  set placed {}
  set channels {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set channel -1
    if {$x > $sram_west && $x < $sram_east} {
      set channel [llength [lmap top $sram_tops { if {$top <= $y} { set top } else continue }]]
      lappend channels $channel
    }
    lappend placed [list $flop $x $y $channel]
  }
  # every other channel is taken from the east, counted over the channels that hold flops
  set turns [dict create]
  foreach channel [lsort -integer -unique $channels] {
    dict set turns $channel [expr {[dict size $turns] % 2}]
  }
  set keyed {}
  foreach entry $placed {
    lassign $entry flop x y channel
    if {$channel >= 0} {
      set index [expr {2 * int($sram_west / $column) + 1}]
      set along [expr {[dict get $turns $channel] ? $sram_east - $x : $x - $sram_west}]
      set height [expr {$channel * ($sram_east - $sram_west) + $along}]
    } else {
      set index [expr {2 * int($x / $column)}]
      set height $y
    }
    lappend keyed [list $flop $index $height $x]
  }
  # columns by rank, so that the turns alternate across the columns that the SRAMs take
  set ranks [dict create]
  foreach index [lsort -integer -unique [lmap entry $keyed { lindex $entry 1 }]] {
    dict set ranks $index [dict size $ranks]
  }
  set last [expr {[dict size $ranks] - 1}]
  set keyed [lmap entry $keyed {
    lassign $entry flop index height x
    set rank [dict get $ranks $index]
    list $flop $rank [expr {($last - $rank) % 2 ? -$height : $height}] $x
  }]
  return [lmap entry [lsort -integer -index 1 [lsort -real -index 2 [lsort -integer -index 3 $keyed]]] { lindex $entry 0 }]
}

# A segment that ends on a synchronizer's first stage would hand that stage to a latch or a pad, so the last
# other flop is moved to the end.
proc end_off_first_stage {segment} {
  for {set i [expr {[llength $segment] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match *stage_1* [[lindex $segment $i] getName]]} {
      set flop [lindex $segment $i]
      return [concat [lreplace $segment $i $i] [list $flop]]
    }
  }
  fatal "scan segment of [llength $segment] flops holds only synchronizer first stages"
}

proc output_net {inst pin name} {
  set net [net_of $inst $pin]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# domains
set stops {}
foreach {clock cell} $scan_roots {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    fatal "no clock root $cell"
  }
  lappend stops $inst
}
set domain_of [dict create]
set members [dict create]
foreach {clock cell} $scan_roots {
  set flops [domain_flops [$block findInst $cell] $stops]
  foreach flop $flops {
    if {[dict exists $domain_of $flop]} {
      fatal "[$flop getName] is reached from two clock roots"
    }
    dict set domain_of $flop $clock
  }
  dict set members $clock $flops
  puts "scan domain $clock: [llength $flops] flops"
}
set scan_flops [instances_of sg13g2_sdf*]
foreach flop $scan_flops {
  if {![dict exists $domain_of $flop]} {
    fatal "scan flop [$flop getName] has no clock root"
  }
  if {[is_controller_register $flop]} {
    fatal "controller register [$flop getName] is a scan flop"
  }
}

# chain sizes
# Chain 0 opens with the rx_clk flops and chain 3 with the clk_bc and sck flops. clk_core flops, taken in snake
# order from west to east, fill every chain to a quarter. up_clk only forwards the clock and has no flops.
set total [llength $scan_flops]
set column [dbu $scan_column_um]
set core_flops [snake_order [dict get $members clk_core] $column]
set heads [list [list rx_clk] {} {} [list clk_bc sck]]
if {[llength [dict get $members up_clk]] > 0} {
  fatal "[llength [dict get $members up_clk]] flops on up_clk, which has no chain segment"
}
set chains {}
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size [expr {($total * ($chain + 1)) / $scan_chains - ($total * $chain) / $scan_chains}]
  set segments {}
  set used 0
  foreach clock [lindex $heads $chain] {
    set segment [snake_order [dict get $members $clock] $column]
    lappend segments [list $clock $segment]
    incr used [llength $segment]
  }
  set fill [expr {$size - $used}]
  if {$fill < 0} {
    fatal "chain $chain: [lindex $heads $chain] flops ($used) exceed a quarter ($size)"
  }
  if {$fill > 0} {
    lappend segments [list clk_core [snake_order [lrange $core_flops $taken [expr {$taken + $fill - 1}]] $column]]
    incr taken $fill
  }
  lappend chains $segments
}
if {$taken != [llength $core_flops]} {
  fatal "[expr {[llength $core_flops] - $taken}] clk_core flops left out of the chains"
}

# stitch
# A lockup latch, open while the launching clock is low, follows each segment that another clock's segment
# follows, so a late capture clock still sees the old bit.
set latches 0
set scan_out_gate sg13g2_and2_1
set test_mode [net_of [$block findInst u_pad_test_mode] p2c]
if {$test_mode eq "NULL"} {
  fatal "u_pad_test_mode drives no net"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pad [$block findInst u_pad_scan_in_$chain]
  set previous [output_net $pad p2c scan_in_p2c_$chain]
  set segments [lindex $chains $chain]
  set lengths {}
  for {set index 0} {$index < [llength $segments]} {incr index} {
    lassign [lindex $segments $index] clock segment
    set segment [end_off_first_stage $segment]
    foreach flop $segment {
      [$flop findITerm SCD] connect $previous
      set previous [output_net $flop Q scan_q_[$flop getId]]
      set last_flop $flop
    }
    lappend lengths "$clock [llength $segment]"
    if {$index == [llength $segments] - 1} continue

    set last [lindex $segment end]
    set name scan_lockup_${chain}_$index
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] $name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
    foreach cell [list $latch $tie] {
      $cell setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
      $cell setPlacementStatus PLACED
    }
    set reset [odb::dbNet_create $block ${name}_reset]
    [$tie findITerm L_HI] connect $reset
    [$latch findITerm RESET_B] connect $reset
    [$latch findITerm GATE_N] connect [net_of $last CLK]
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block ${name}_out]
    [$latch findITerm Q] connect $previous
    incr latches
  }

  # scan_out pad, freed from its tie
  # The interface keeps scan_out low in functional mode, so the chain's end reaches the pad through an AND
  # with test_mode.
  set output [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$chain]
  $gate setLocation [[$last_flop getBBox] xMin] [[$last_flop getBBox] yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block scan_out_c2p_$chain]
  [$gate findITerm X] connect $gated
  $output connect $gated
  puts "scan chain $chain: [join $lengths {, }]"
}
puts "$latches lockup latches"
