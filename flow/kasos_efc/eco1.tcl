source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

# ECO 1: counters read and restarted in one access. The release's D cones stay; each counter bit gets one cell that
# takes the step on a read restart, the counters' clock gates open on it too, and CONTROL gains bit 2.
load_stage $::env(ECO_START)
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}
global_route -start_incremental

# lookup by the RTL's register names
proc register {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    fatal "no register $name"
  }
  return $inst
}

proc output_net {inst pin} {
  set net [net_of $inst $pin]
  if {$net eq "NULL"} {
    fatal "[$inst getName]/$pin drives no net"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# new cells: name, master, pin-net pairs (the output pin last, with a new net named after the cell), location
# A net may not share its cell's name, since Yosys reads the written netlist with nets and cells in one namespace.
set added {}
proc add_cell {name master connections location} {
  global block added
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    fatal "no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} {
    fatal "cannot create $name"
  }
  set output NULL
  foreach {pin net} $connections {
    if {$net eq "new"} {
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType SIGNAL
      set output $net
    }
    [$inst findITerm $pin] connect $net
  }
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added [list $name $master]
  return $output
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# sign-off's fanout bar
set max_fanout 8
proc fanout {net} {
  return [llength [lsearch -all -inline [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
}

# the scan data pin that a flop's output feeds directly, if any
proc scan_successor {flop} {
  foreach iterm [[net_of $flop Q] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match sg13g2_sdf* $master] && $pin eq "SCD") || ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
      lappend found $iterm
    }
  }
  return [expr {[info exists found] ? $found : {}}]
}

# the net that a chain of buffers starts from
proc buffered_root {net} {
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [net_of [$driver getInst] A]
  }
  return $net
}

# sources
# regs_active resets to 1, so synthesis holds it inverted in a flop that resets to 0
set regs_active_n [output_net [register u_register_file.regs_active_reg] Q]
set held_write [output_net [register u_register_file.held_write_reg] Q]
set held_data [output_net [register {u_register_file.held_data[2]_reg}] Q]
set decode_points {}
foreach bit {0 1 2 3 4 5 6} {
  set flop [register "u_register_file.held_address\[$bit\]_reg"]
  set address_flop($bit) $flop
  set address_q($bit) [output_net $flop Q]
  lappend decode_points [center $flop]
}
lappend decode_points [center [register u_register_file.regs_active_reg]] [center [register u_register_file.held_write_reg]]
set decode_at [mean $decode_points]

# new register
# CONTROL bit 2 stands beside its neighbours command_reset and uplink_hold on a core_regs leaf, and joins the scan
# chain behind the nearest of them.
set control [register command_reset_reg]
set flop_at [center $control]
set neighbour ""
set nearest -1
foreach inst [$block getInsts] {
  set clock [net_of $inst CLK]
  if {$clock eq "NULL" || ![is_flop $inst] || ![string match *leaf_core_regs_clock* [$clock getName]]} continue
  lassign [center $inst] x y
  set distance [expr {abs($x - [lindex $flop_at 0]) + abs($y - [lindex $flop_at 1])}]
  if {$nearest < 0 || $distance < $nearest} {
    set nearest $distance
    set neighbour $inst
  }
}
if {$neighbour eq ""} {
  fatal "no register on a core_regs leaf"
}
set leaf [net_of $neighbour CLK]
puts "neighbour [$neighbour getName] on [$leaf getName]"

set flop_master [[ord::get_db] findMaster [[$neighbour getMaster] getName]]
set flop [odb::dbInst_create $block $flop_master u_register_file.clear_on_read_reg]
set clear_on_read [odb::dbNet_create $block u_register_file.clear_on_read]
$clear_on_read setSigType SIGNAL
[$flop findITerm Q] connect $clear_on_read
[$flop findITerm CLK] connect $leaf
$flop setLocation {*}$flop_at
$flop setPlacementStatus PLACED
lappend added [list u_register_file.clear_on_read_reg [$flop_master getName]]

# reset and scan enable from the nearest register that has room on the same buffered net as the neighbour's
foreach pin {RESET_B SCE} {
  set root [buffered_root [net_of $neighbour $pin]]
  set best ""
  set nearest -1
  foreach inst [$block getInsts] {
    set net [net_of $inst $pin]
    if {$net eq "NULL" || ![is_flop $inst] || [fanout $net] >= $max_fanout || [buffered_root $net] ne $root} continue
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $flop_at 0]) + abs($y - [lindex $flop_at 1])}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  if {$best eq ""} {
    fatal "no $pin net from [$root getName] with room"
  }
  [$flop findITerm $pin] connect $best
  puts "$pin from [$best getName]"
}

# scan: the flop follows its neighbour, and the neighbour's successor now follows the flop
set neighbour_q [output_net $neighbour Q]
set successors [scan_successor $neighbour]
if {[llength $successors] != 1} {
  fatal "[$neighbour getName] has [llength $successors] scan successors on its own output"
}
set successor [lindex $successors 0]
puts "scan: [$neighbour getName] -> u_register_file.clear_on_read_reg -> [[$successor getInst] getName]/[[$successor getMTerm] getName]"
[$flop findITerm SCD] connect $neighbour_q
move_load $successor $clear_on_read

# address buffers
# held_address[2] starts the release's worst setup path (SPI read multiplexer), so each address bit gets one buffer
# and the decodes load that instead. A flop already at the fanout bar hands its scan successor to the buffer.
foreach bit {0 1 2 3 4 5 6} {
  set address($bit) [add_cell eco1_address_$bit sg13g2_buf_1 [list A $address_q($bit) X new] [center $address_flop($bit)]]
  if {[fanout $address_q($bit)] > $max_fanout} {
    set successor [scan_successor $address_flop($bit)]
    if {[llength $successor] != 1} {
      fatal "held_address\[$bit\] is over the fanout bar and has no single scan successor"
    }
    move_load $successor $address($bit)
    puts "scan successor of held_address\[$bit\] moved behind its buffer"
  }
}
set regs_active [add_cell eco1_regs_active sg13g2_inv_1 [list A $regs_active_n Y new] $decode_at]

# restart decodes: regs_active, no write, CLEAR_ON_READ, address 0x22 + k
set low_zero [add_cell eco1_page_low sg13g2_nor3_1 [list A $address(6) B $address(4) C $held_write Y new] $decode_at]
set base [add_cell eco1_counter_read sg13g2_and4_1 [list A $low_zero B $address(5) C $regs_active D $clear_on_read X new] $decode_at]
foreach bit {0 1 3} {
  set address_n($bit) [add_cell eco1_address_n_$bit sg13g2_inv_1 [list A $address($bit) Y new] $decode_at]
}
set zero_32 [add_cell eco1_zero_32 sg13g2_nor2_1 [list A $address(3) B $address(2) Y new] $decode_at]
set zero_10 [add_cell eco1_zero_10 sg13g2_nor2_1 [list A $address(1) B $address(0) Y new] $decode_at]
set zero_210 [add_cell eco1_zero_210 sg13g2_nor3_1 [list A $address(2) B $address(1) C $address(0) Y new] $decode_at]
set base_4 [add_cell eco1_counter_read_4 sg13g2_and3_1 [list A $base B $address_n(3) C $address(2) X new] $decode_at]
set restart_inputs [list \
  [list sg13g2_and4_1 A $base B $zero_32 C $address(1) D $address_n(0)] \
  [list sg13g2_and4_1 A $base B $zero_32 C $address(1) D $address(0)] \
  [list sg13g2_and2_1 A $base_4 B $zero_10] \
  [list sg13g2_and3_1 A $base_4 B $address_n(1) C $address(0)] \
  [list sg13g2_and3_1 A $base_4 B $address(1) C $address_n(0)] \
  [list sg13g2_and3_1 A $base_4 B $address(1) C $address(0)] \
  [list sg13g2_and3_1 A $base B $address(3) C $zero_210]]

# counters
# Counter k (address 0x22 + k) has a registered step, one bit for overflow and truncated, 4 for mismatch, missing
# and late, 5 for parity, 12 for dropped. The flattened array counter_value holds the counters in 16-bit slices,
# and the slice of counter k is the one whose bit 0 has bit 0 of that step in its D cone.
set steps {
  {u_register_file.overflow_step_reg}
  {u_register_file.mismatch_step[0]_reg u_register_file.mismatch_step[1]_reg u_register_file.mismatch_step[2]_reg u_register_file.mismatch_step[3]_reg}
  {u_register_file.missing_step[0]_reg u_register_file.missing_step[1]_reg u_register_file.missing_step[2]_reg u_register_file.missing_step[3]_reg}
  {u_register_file.late_step[0]_reg u_register_file.late_step[1]_reg u_register_file.late_step[2]_reg u_register_file.late_step[3]_reg}
  {u_register_file.parity_step[0]_reg u_register_file.parity_step[1]_reg u_register_file.parity_step[2]_reg u_register_file.parity_step[3]_reg u_register_file.parity_step[4]_reg}
  {u_register_file.dropped_step[0]_reg u_register_file.dropped_step[1]_reg u_register_file.dropped_step[2]_reg u_register_file.dropped_step[3]_reg u_register_file.dropped_step[4]_reg u_register_file.dropped_step[5]_reg u_register_file.dropped_step[6]_reg u_register_file.dropped_step[7]_reg u_register_file.dropped_step[8]_reg u_register_file.dropped_step[9]_reg u_register_file.dropped_step[10]_reg u_register_file.dropped_step[11]_reg}
  {u_register_file.truncated_step_reg}
}
proc in_cone {net target depth} {
  set frontier [list $net]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq $target} {
        return 1
      }
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [is_flop [$driver getInst]]} continue
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

for {set counter 0} {$counter < 7} {incr counter} {
  set step_0 [output_net [register [lindex $steps $counter 0]] Q]
  set slices {}
  for {set slice 0} {$slice < 7} {incr slice} {
    set d_net [net_of [register "u_register_file.counter_value\[[expr {16 * $slice}]\]_reg"] D]
    if {[in_cone $d_net $step_0 8]} {
      lappend slices $slice
    }
  }
  if {[llength $slices] != 1} {
    fatal "counter $counter: bit 0 of its step reaches the slices {$slices}"
  }
  set slice_of($counter) [lindex $slices 0]
  puts "counter $counter (address [format 0x%02X [expr {0x22 + $counter}]]) is counter_value\[[expr {16 * $slice_of($counter) + 15}]:[expr {16 * $slice_of($counter)}]\]"
}

set gate_count 0
for {set counter 0} {$counter < 7} {incr counter} {
  set slice $slice_of($counter)
  set flops {}
  set points {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop_inst [register "u_register_file.counter_value\[[expr {16 * $slice + $bit}]\]_reg"]
    lappend flops $flop_inst
    lappend points [center $flop_inst]
  }
  set restart_at [mean [concat $points [list $decode_at]]]
  set restart [add_cell eco1_restart_$counter [lindex $restart_inputs $counter 0] \
    [concat [lrange [lindex $restart_inputs $counter] 1 end] [list X new]] $restart_at]

  # two buffers take eight bits each, within the fanout bar
  foreach half {0 1} {
    set half_points [lrange $points [expr {8 * $half}] [expr {8 * $half + 7}]]
    set restart_half($half) [add_cell eco1_restart_${counter}_$half sg13g2_buf_2 [list A $restart X new] [mean $half_points]]
  }

  # one cell a bit in front of D: the step on a restart, else the release's next value
  set step_regs [lindex $steps $counter]
  foreach flop_inst $flops bit [lsearch -all $flops *] {
    set d_pin [$flop_inst findITerm D]
    set next [$d_pin getNet]
    set name eco1_select_[expr {16 * $slice + $bit}]
    if {$bit < [llength $step_regs]} {
      set step [output_net [register [lindex $step_regs $bit]] Q]
      set selected [add_cell $name sg13g2_mux2_1 [list A0 $next A1 $step S $restart_half([expr {$bit / 8}]) X new] \
        [center $flop_inst]]
    } else {
      set selected [add_cell $name sg13g2_nor2b_1 [list A $restart_half([expr {$bit / 8}]) B_N $next Y new] [center $flop_inst]]
    }
    move_load $d_pin $selected
  }

  # every clock gate in front of the counter, copies included, opens on a restart too
  set enables [dict create]
  foreach flop_inst $flops {
    set net [net_of $flop_inst CLK]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        fatal "clock of [$flop_inst getName] has no driver"
      }
      set driver_inst [$driver getInst]
      if {[[$driver_inst getMaster] getName] eq $enable_gate} {
        dict lappend enables [[net_of $driver_inst GATE] getName] $driver_inst
        break
      }
      set net [net_of $driver_inst A]
    }
    if {$depth == 4} {
      fatal "no clock gate in front of [$flop_inst getName]"
    }
  }
  dict for {enable_name gates} $enables {
    set gates [lsort -unique $gates]
    set enable [$block findNet $enable_name]
    set opened [add_cell eco1_enable_$gate_count sg13g2_or2_1 [list A $enable B $restart X new] \
      [center [[$enable getFirstOutput] getInst]]]
    foreach gate $gates {
      move_load [$gate findITerm GATE] $opened
    }
    puts "counter $counter: restart on [llength $gates] clock gates ([join [lmap gate $gates { $gate getName }] {, }])"
    incr gate_count
  }
}

# CONTROL: address 0x01, written with held_data[2], read back on read_data[2]
set zero_6543 [add_cell eco1_zero_6543 sg13g2_nor4_1 [list A $address(6) B $address(5) C $address(4) D $address(3) Y new] $decode_at]
set zero_21 [add_cell eco1_zero_21 sg13g2_nor2_1 [list A $address(2) B $address(1) Y new] $decode_at]
set control_address [add_cell eco1_control_address sg13g2_and3_1 [list A $zero_6543 B $zero_21 C $address(0) X new] $decode_at]
set control_write [add_cell eco1_control_write sg13g2_and3_1 [list A $control_address B $regs_active C $held_write X new] \
  [mean [list $decode_at $flop_at]]]
set flop_next [add_cell eco1_control_next sg13g2_mux2_1 [list A0 $clear_on_read A1 $held_data S $control_write X new] $flop_at]
[$flop findITerm D] connect $flop_next

set read_flop [register {read_data[2]_reg}]
set read_pin [$read_flop findITerm D]
set read_value [$read_pin getNet]
set read_back [add_cell eco1_read_back sg13g2_a21o_1 [list A1 $clear_on_read A2 $control_address B1 $read_value X new] [center $read_flop]]
move_load $read_pin $read_back

puts "[llength $added] cells added, $gate_count clock-gate enables opened on a restart"

# legal sites for the new cells, with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] && [lindex [dict get $start_insts $name] 0] ne [$inst getLocation]} {
    puts "moved: $name"
    incr moved
  }
}
if {$moved > 0} {
  fatal "$moved start cells moved"
}

# reroute the touched nets only
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "$changed nets changed"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_eco1_congestion.rpt
set route_options [list -output_drc $build_dir/reports/5_eco1_drc.rpt -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas -report_file $build_dir/reports/5_eco1_antennas.rpt] > 0} {incr round} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/reports/5_eco1_antennas.rpt
global_connect

set report [open $build_dir/reports/5_eco1_cells.rpt w]
foreach cell $added {
  puts $report [join $cell " "]
}
close $report
save_stage $build_dir/$::env(STAGE_OUT).odb
