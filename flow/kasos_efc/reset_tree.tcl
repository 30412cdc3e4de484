# reset trees
# Left to repair, core_reset_n reached its 5,469 registers through some 900 fanout buffers of the placer's timing
# repair, most of them sg13g2_buf_1, and through chains of weak buffers loaded to 0.1 to 0.2 pF after
# routing, which cost 0.6 ns of recovery under the fill (run r33). It is built here as a tree of at most eight
# loads a buffer instead, a floorplan group at a time until each group is down to eight nodes, then all groups
# together down to one root on the mux's net. The tree is dont_touch, so that no later repair rebuilds it.

# Each buffer takes an eighth of its Liberty limit at most (pF), for about 0.26 ns of output slew at the slow
# corner. A group over the load of its level is split, so that the lower levels keep short wires.
set reset_tree_cells {sg13g2_buf_2 0.075 sg13g2_buf_4 0.15 sg13g2_buf_8 0.3 sg13g2_buf_16 0.6}
set reset_level_loads {0.15 0.3 0.6}
set reset_tree_fanout 8

# places that a buffer must stay out of: the SRAMs with their halos and the hard blockages
set reset_keepout {}
foreach sram [instances_of $sram_master] {
  set box [$sram getBBox]
  set halo [dbu $sram_halo_um]
  lappend reset_keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend reset_keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# a centre inside a keep-out box moves to the nearest of its sides, just beyond it
proc reset_buffer_spot {x y} {
  global reset_keepout
  set core [[ord::get_db_block] getCoreArea]
  set margin [dbu 4]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $reset_keepout {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set sides {}
      if {$x0 - $margin > [$core xMin]} { lappend sides [list [expr {$x - $x0 + $margin}] [expr {$x0 - $margin}] $y] }
      if {$x1 + $margin < [$core xMax]} { lappend sides [list [expr {$x1 + $margin - $x}] [expr {$x1 + $margin}] $y] }
      if {$y0 - $margin > [$core yMin]} { lappend sides [list [expr {$y - $y0 + $margin}] $x [expr {$y0 - $margin}]] }
      if {$y1 + $margin < [$core yMax]} { lappend sides [list [expr {$y1 + $margin - $y}] $x [expr {$y1 + $margin}]] }
      lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

# the pins and a Steiner estimate of the wire, as split_by_load takes them
proc reset_group_load {points} {
  global clock_wire_cap
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set wire [expr {$span * max(1.0, sqrt([llength $points]) / 1.5)}]
  set pins [tcl::mathop::+ {*}[lmap point $points { lindex $point 3 }]]
  return [list [expr {$pins + $wire * $clock_wire_cap}] $wire]
}

proc reset_buffer_cell {load} {
  global reset_tree_cells
  foreach {cell limit} $reset_tree_cells {
    if {$load <= $limit} {
      return $cell
    }
  }
  return [lindex $reset_tree_cells end-1]
}

# One buffer in front of a group of load pins, its load counted with its own place. The buffers are made with odb
# because insert_buffer updates the timing after each one once the placer has timed the design, which took the
# trees 326 s against 4 s. A buffer placed inside the wake-up group's fence joins the group, since the
# legalizer would push any other cell out of it.
proc insert_reset_buffer {points name location {cell ""}} {
  global reset_tree_levels reset_tree_buffers reset_tree_level
  lassign [reset_group_load [concat $points [list [list "" {*}$location 0.0]]]] load wire
  if {$cell eq ""} {
    set cell [reset_buffer_cell $load]
  }
  set block [ord::get_db_block]
  # The output net's name differs from the buffer's: a SPEF node is written NET:INDEX, and where NET is also an
  # instance the reader takes it for a pin of that instance, which left the RC networks of every reset tree net
  # partly unread (STA-1652 on each of them in run r35).
  set net_name ${name}_net
  if {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL" || [$block findInst $net_name] ne "NULL"} {
    fatal "$name or $net_name exists already"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block $net_name]
  [$buffer findITerm A] connect [[lindex $points 0 0] getNet]
  [$buffer findITerm X] connect $output
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  lassign $location x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        $region addInst $buffer
      }
    }
  }
  lappend reset_tree_buffers $buffer
  dict lappend reset_tree_levels $reset_tree_level [list [$buffer getName] $cell [llength $points] $wire $load]
  return [$buffer findITerm A]
}

# one level: the loads split in groups of at most eight by location and load, a buffer at the centre of each
proc reset_level {loads prefix} {
  global reset_level_loads reset_tree_fanout reset_tree_level reset_tree_buffers
  set limit [lindex $reset_level_loads [expr {min($reset_tree_level, [llength $reset_level_loads] - 1)}]]
  set groups [split_by_load [pin_points $loads] $reset_tree_fanout $limit]
  set inputs {}
  foreach group $groups {
    set name ${prefix}_${reset_tree_level}_[llength $reset_tree_buffers]
    lappend inputs [insert_reset_buffer $group $name [reset_buffer_spot {*}[centre_of $group]]]
  }
  return $inputs
}

# The output net of a reset synchronizer's test-mode mux, with the buffers that the placer's timing-driven
# repair put behind it removed, so that every load is back on the mux's own net.
proc reset_net_of {mux_name} {
  set mux [[ord::get_db_block] findInst $mux_name]
  if {$mux eq "NULL" || [[$mux getMaster] getName] ne "sg13g2_mux2_2"} {
    fatal "no sg13g2_mux2_2 $mux_name"
  }
  set net [net_of $mux X]
  if {$net eq "NULL"} {
    fatal "$mux_name/X drives no net"
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  if {$drivers != 1 || [llength [$net getBTerms]] > 0} {
    fatal "[$net getName] has $drivers drivers and [llength [$net getBTerms]] ports"
  }
  set buffers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue next]
    foreach iterm [$next getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [net_of $inst X]
      }
    }
  }
  # remove_buffers with no names takes out every buffer in the design
  if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap inst $buffers { get_cells [$inst getName] }]
  }
  puts "[$net getName]: [llength $buffers] buffers of global placement removed"
  return [net_of $mux X]
}

# Loads are grouped by the first prefix that their instance name starts with (names without the escapes of the
# database), and the rest form a group of their own. Every level clusters every node of the level below, so
# that each register sits the same number of buffers below the root, since removal at the fast corner is
# timed on the shortest path. A small group can thus end in a buffer that drives one other.
proc build_reset_tree {mux prefix group_prefixes side_loads {delay_cells {}} {load_pin RESET_B} {output_pin X}} {
  global reset_tree_cells reset_level_loads reset_tree_fanout reset_tree_levels reset_tree_buffers reset_tree_level
  set net [net_of $mux $output_pin]

  set reset_tree_levels [dict create]
  set reset_tree_buffers {}
  set reset_tree_level 0

  # every load a register's RESET_B (or the load pin given) or a cell named in side_loads
  set groups [dict create]
  set kept {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $mux} continue
    set inst [$iterm getInst]
    set name [string map {\\ ""} [$inst getName]]
    set pin [[$iterm getMTerm] getName]
    if {$pin ne $load_pin || ($load_pin eq "RESET_B" && ![is_flop $inst])} {
      if {"$name/$pin" ni $side_loads} {
        set joined [expr {$load_pin eq "RESET_B" ? "the reset between [$mux getName] and the registers" : \
          "the tree between [$mux getName] and its loads"}]
        fatal "[$net getName] drives $name/$pin ([[$inst getMaster] getName]), neither a $load_pin load nor a known\
          side load, so logic is joined to $joined"
      }
      lappend kept $iterm
      continue
    }
    set group other
    dict for {group_name prefixes} $group_prefixes {
      foreach start $prefixes {
        if {[string first $start $name] == 0} {
          set group $group_name
          break
        }
      }
      if {$group ne "other"} break
    }
    dict lappend groups $group $iterm
  }
  if {[llength $kept] != [llength $side_loads]} {
    fatal "[$net getName] has [llength $kept] of the [llength $side_loads] side loads [join $side_loads {, }]"
  }
  set pins [tcl::mathop::+ {*}[lmap group [dict values $groups] { llength $group }]]

  # groups on their own, until none has more than eight nodes
  while {$reset_tree_level == 0 || [tcl::mathfunc::max {*}[lmap loads [dict values $groups] { llength $loads }]] > \
      $reset_tree_fanout} {
    dict for {group loads} $groups {
      dict set groups $group [reset_level $loads $prefix]
    }
    incr reset_tree_level
  }

  # groups together, down to the root
  set loads [concat {*}[dict values $groups]]
  while {[llength $loads] > 1} {
    set loads [reset_level $loads $prefix]
    incr reset_tree_level
  }
  if {[[lindex $loads 0] getNet] ne $net} {
    fatal "the root of [$net getName] is not on it"
  }

  set levels $reset_tree_level

  # Delay cells go between the mux and the root, beside the root, since a delay cell is too weak for the wire
  # from the mux (1 ns of slew over 900 um).
  set index 0
  foreach cell $delay_cells {
    set reset_tree_level delay
    set root [lindex $loads 0]
    set location [[$root getInst] getLocation]
    set name [expr {$index == 0 ? "${prefix}_delay" : "${prefix}_delay_$index"}]
    set loads [list [insert_reset_buffer [pin_points [list $root]] $name $location $cell]]
    incr index
  }

  # Supplies are joined first, since global_connect skips dont_touch cells.
  global_connect
  $net setDoNotTouch 1
  foreach buffer $reset_tree_buffers {
    $buffer setDoNotTouch 1
    [net_of $buffer X] setDoNotTouch 1
  }

  # summary
  puts [format "reset tree %s: %d %s pins and %d side loads, %d buffers in %d levels" \
    [$net getName] $pins $load_pin [llength $kept] [llength $reset_tree_buffers] $levels]
  set worst_fanout 0
  set worst_wire 0
  dict for {level entries} $reset_tree_levels {
    set cells [dict create]
    set fanout 0
    set wire 0
    set load 0
    foreach entry $entries {
      lassign $entry name cell count length estimate
      dict incr cells $cell
      set fanout [expr {max($fanout, $count)}]
      set wire [expr {max($wire, $length)}]
      set load [expr {max($load, $estimate)}]
    }
    set worst_fanout [expr {max($worst_fanout, $fanout)}]
    set worst_wire [expr {max($worst_wire, $wire)}]
    set masters [join [lmap cell [lsort [dict keys $cells]] { string cat $cell " " [dict get $cells $cell] }] ", "]
    puts [format "  level %s: %d buffers (%s), fanout %d, wire %.0f um, load %.3f pF at most" $level \
      [llength $entries] $masters $fanout $wire $load]
  }
  if {$worst_fanout > $reset_tree_fanout} {
    fatal "[$net getName] tree has a buffer with $worst_fanout loads"
  }
  puts [format "  max fanout %d, max wire estimate %.0f um" $worst_fanout $worst_wire]
  return $reset_tree_buffers
}

# clk_core reset
# core_reset_n leaves the test-mode mux of the core reset synchronizer. Besides the registers it feeds the frame
# clock gate's enable, which stays on the mux's own net beside the root.
set core_reset_mux [$block findInst u_reset_core.u_bypass]
set core_reset_net [reset_net_of u_reset_core.u_bypass]
set frame_enable {}
foreach iterm [$core_reset_net getITerms] {
  set inst [$iterm getInst]
  if {[is_flop $inst] || $inst eq $core_reset_mux} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[[$load getInst] getName] eq "u_gate_core_frame.u_cell" && [[$load getMTerm] getName] eq "GATE"} {
        lappend frame_enable "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

set core_groups [dict create]
foreach sram [instances_of $sram_master] {
  set lane [lane_of $sram]
  dict set core_groups lane_$lane "u_event_builder.g_lane\[$lane\]."
}
dict set core_groups receivers {gen_lane[}
dict set core_groups merge {u_event_builder.g_node[}
dict set core_groups table {u_event_builder.u_table}
dict set core_groups framer {u_event_builder.u_framer u_uplink_serializer.}
dict set core_groups registers {u_register_file.}
set core_reset_buffers [build_reset_tree $core_reset_mux reset_core $core_groups $frame_enable]

# lane, clk_bc and serializer resets
# Each synchronizer sits among its registers, so that the removal path is little more than its own flop and
# mux, which left +0.18 ns of removal for clk_bc and +0.29 ns for lane 5 at the fast corner after the clock tree.
# Each of these trees gets a delay cell in front of its root, which costs about 0.6 ns of recovery at the slow
# corner, where those registers have 3 ns and more.
set small_reset_delay sg13g2_dlygate4sd3_1
foreach mux [instances_named {gen_lane*u_reset_lane.u_bypass}] {
  reset_net_of [$mux getName]
  build_reset_tree $mux reset_lane_[lane_of $mux] {} {} $small_reset_delay
}
foreach name {u_reset_bc.u_bypass u_reset_serial.u_bypass} {
  reset_net_of $name
  build_reset_tree [$block findInst $name] [string map {u_ "" .u_bypass ""} $name] {} {} $small_reset_delay
}

# scan enable
# scan_en is timed in shift and capture. Its scan-enable and test-enable pins must see it after scan_clk at the
# fast corner (hold) and within three clk_core periods at the slow one, so it gets a tree like the resets, with
# delay cells in front of the root for the hold. The controllers' synchronizers and switch gate, bound to one
# period of their own clocks, stay on the pad's net ahead of the delay cells. Unlike the resets the tree is left
# free afterwards, because the clock stage joins the copies of split enable gates to its nets and the hold rounds
# may buffer them.
set scan_enable_pad [$block findInst u_pad_scan_en]
set scan_enable_side {}
foreach iterm [[net_of $scan_enable_pad p2c] getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $scan_enable_pad || [[$iterm getMTerm] getName] eq "SCE"} continue
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    fatal "scan_en is buffered before its tree ([$inst getName])"
  }
  lappend scan_enable_side "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
}
if {[llength $scan_enable_side] != 3} {
  fatal "scan_en has [llength $scan_enable_side] loads besides SCE pins, expected the two synchronizers and the\
    switch gate: $scan_enable_side"
}
set scan_enable_delay [lrepeat 7 sg13g2_dlygate4sd3_1]
set scan_enable_buffers [build_reset_tree $scan_enable_pad scan_enable {} $scan_enable_side $scan_enable_delay SCE p2c]
[net_of $scan_enable_pad p2c] setDoNotTouch 0
foreach buffer $scan_enable_buffers {
  $buffer setDoNotTouch 0
  [net_of $buffer X] setDoNotTouch 0
}
