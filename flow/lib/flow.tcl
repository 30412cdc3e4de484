proc fatal {message} {
  puts "ERROR: $message"
  exit 1
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# A session with one corner loaded sees a divided clock's latency at that corner alone, as sign-off does.
proc read_libraries {{corners {}}} {
  global corner_libs flow_corners threads
  set_thread_count $threads
  if {[llength $corners] == 0} {
    set corners $flow_corners
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_views {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_libraries
}

proc load_stage {path {corners {}}} {
  read_libraries $corners
  read_db $path
}

proc save_stage {path} {
  write_db $path
  puts "saved $path"
}

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_controller_register {inst} {
  global scan_excluded
  foreach prefix $scan_excluded {
    if {[string match "$prefix.*" [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# lane number from the SRAM's hierarchical name, such as g_lane[3] or u_queue_3
proc lane_of {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set numbers [regexp -all -inline {\d+} [regsub -all {RM_IHPSG13\S*} $name ""]]
  if {[llength $numbers] != 1} {
    fatal "cannot tell the lane of [$inst getName]"
  }
  return [lindex $numbers 0]
}

# pad cell on a port's net
proc pad_of_port {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# pads spread evenly along a stretch of their row, in the order given
proc spread {pads from to} {
  set targets {}
  set count [llength $pads]
  set i 0
  foreach pad $pads {
    lappend targets $pad [expr {$from + ($i + 0.5) * ($to - $from) / $count}]
    incr i
  }
  return $targets
}

# first core pair, then the I/O pair, then the second core pair
proc supply_order {pads} {
  set keyed {}
  foreach pad $pads {
    set name [$pad getName]
    set rank [expr {[regexp {_io} $name] ? 1 : ([regexp {_1$} $name] ? 2 : 0)}]
    set kind [expr {[regexp {vss} $name] ? 1 : 0}]
    lappend keyed [list $pad "$rank$kind"]
  }
  return [lmap entry [lsort -index 1 $keyed] { lindex $entry 0 }]
}

# port that a pad cell serves
proc pad_port {inst} {
  foreach pin {pad} {
    set net [net_of $inst $pin]
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
    }
  }
  return ""
}

# Pads keep their target centres where they can, and are pushed apart where they would
# overlap, with a gap on each side of a supply pad.
proc place_pad_row {row targets supply_gap} {
  set row_box {}
  foreach candidate [[ord::get_db_block] getRows] {
    if {[$candidate getName] eq $row} {
      set row_box [$candidate getBBox]
    }
  }
  if {$row_box eq ""} {
    fatal "no pad row $row"
  }
  set vertical [expr {[string match IO_EAST* $row] || [string match IO_WEST* $row]}]
  if {$vertical} {
    set start [microns [$row_box yMin]]
    set end [microns [$row_box yMax]]
  } else {
    set start [microns [$row_box xMin]]
    set end [microns [$row_box xMax]]
  }
  set items {}
  foreach {inst target} $targets {
    set width [microns [[$inst getMaster] getWidth]]
    set supply [string match "*POWER*" [[$inst getMaster] getType]]
    lappend items [list $inst [expr {$target - $width / 2.0}] $width $supply]
  }
  set items [lsort -real -index 1 $items]
  set count [llength $items]
  set positions {}
  set previous_end $start
  set previous_supply 0
  foreach item $items {
    lassign $item inst low width supply
    set gap [expr {($supply || $previous_supply) ? $supply_gap : 0.0}]
    set low [expr {max($low, $previous_end + $gap)}]
    lappend positions $low
    set previous_end [expr {$low + $width}]
    set previous_supply $supply
  }
  set next_start $end
  set next_supply 0
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $items $i] inst low width supply
    set gap [expr {($supply || $next_supply) ? $supply_gap : 0.0}]
    set low [expr {min([lindex $positions $i], $next_start - $gap - $width)}]
    lset positions $i $low
    set next_start $low
    set next_supply $supply
  }
  if {[lindex $positions 0] < $start - 1e-6} {
    fatal "the pads of $row do not fit"
  }
  foreach item $items low $positions {
    set inst [lindex $item 0]
    place_pad -row $row -location [snap_down $low 1.0] [$inst getName]
  }
}

proc unconnected_supply_pins {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $missing
}

# SDC warnings about objects that match nothing stop the flow.
proc read_mode_constraints {sdc} {
  set output ""
  if {[catch {tee -variable output -quiet [list read_sdc $sdc]} error]} {
    puts $output
    fatal "$sdc: $error"
  }
  puts $output
  set unmatched [regexp -all -inline -line {^.*STA-\d+.*(?:not found|matched no|no .* matched|doesn.t match).*$} $output]
  if {[llength $unmatched] > 0} {
    fatal "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}

# Until the chains are stitched, scan data inputs drive nothing and are left out, as sign-off's early run does.
proc check_constrained {mode report} {
  tee -variable output -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
  set stitched 0
  foreach flop [instances_of sg13g2_sdf*] {
    if {[[$flop findITerm SCD] getNet] ne "NULL"} {
      set stitched 1
      break
    }
  }
  set kept {}
  set skipped 0
  set spares 0
  set wired {}
  set heading ""
  foreach line [split $output "\n"] {
    if {!$stitched && [regexp {^\s+\S+/SCD$} $line]} {
      incr skipped
      continue
    }
    # A spare flop is unclocked by design only while its CLK stays on its group's tie net. Once a metal-only
    # change wires it in, its pins are checked like those of any register.
    set name [regsub {/[^/]*$} [string trim $line] ""]
    if {[string match {spare_g*_flop_*} $name]} {
      set inst [[ord::get_db_block] findInst $name]
      set clock [expr {$inst eq "NULL" ? "NULL" : [net_of $inst CLK]}]
      if {$clock ne "NULL" && [regexp {^spare_g\d\d_(low|high)_\d+$} [$clock getName]]} {
        incr spares
        continue
      }
      if {$name ni $wired} {
        lappend wired $name
      }
    }
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
      continue
    }
    # a heading is kept only with a pin that is not left out
    if {[regexp {^Warning: There are \d+ unclocked register/latch pins} $line]} {
      set heading $line
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    if {$heading ne "" && [regexp {^\s} $line]} {
      lappend kept $heading
    }
    set heading ""
    lappend kept $line
  }
  set file [open $report w]
  puts $file [join $kept "\n"]
  if {$skipped > 0} {
    puts $file "$skipped unstitched scan data inputs left out"
  }
  if {$spares > 0} {
    puts $file "$spares pins of spare flops left out"
  }
  if {[llength $wired] > 0} {
    puts $file "spare flops off their tie nets, checked as registers: [join $wired {, }]"
  }
  close $file
  puts "$mode: $skipped unstitched scan data inputs and $spares pins of spare flops left out of the endpoint check"
  if {[llength $wired] > 0} {
    puts "$mode: spare flops off their tie nets, checked as registers: [join $wired {, }]"
  }
  if {[llength $kept] > 0} {
    puts [join [lrange $kept 0 20] "\n"]
    fatal "$mode: unconstrained endpoints, unclocked registers, loops or bad generated clocks (see $report)"
  }
}

# macros inside the core, on the manufacturing grid, apart from each other
proc check_macros {master} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [instances_of $master] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fatal "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      fatal "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fatal "$name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fatal "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "[llength $boxes] $master legal"
}

# registers on one bus of a macro: drivers of its inputs, receivers of its outputs
proc port_registers {macro bus} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![string match "$bus\\\[*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set output [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || ![is_flop $inst]} {
        continue
      }
      set pin [[$other getMTerm] getName]
      if {($output && $pin eq "D") || (!$output && $pin eq "Q")} {
        lappend found [list $inst [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
      }
    }
  }
  return $found
}

proc used_pins {macro bus} {
  set count 0
  foreach iterm [$macro getITerms] {
    if {[string match "$bus\\\[*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      incr count
    }
  }
  return $count
}

# the count rows nearest to a band edge, covering x0 to x1, going down from the edge or up from it
proc rows_inside {x0 x1 edge downward count} {
  set candidates {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x0 || [$box xMax] < $x1} {
      continue
    }
    if {$downward && [$box yMax] <= $edge} {
      lappend candidates [list $row [expr {$edge - [$box yMax]}]]
    } elseif {!$downward && [$box yMin] >= $edge} {
      lappend candidates [list $row [expr {[$box yMin] - $edge}]]
    }
  }
  return [lrange [lmap entry [lsort -integer -index 1 $candidates] { lindex $entry 0 }] 0 [expr {$count - 1}]]
}

# registers in one row, each as close to its pin as the row allows
proc place_in_row {registers row} {
  set box [$row getBBox]
  set site [microns [[$row getSite] getWidth]]
  set site_dbu [[$row getSite] getWidth]
  set registers [lsort -integer -index 1 $registers]
  set cursor [$box xMin]
  set positions {}
  foreach entry $registers {
    lassign $entry inst pin_x
    set width [[$inst getMaster] getWidth]
    set x [expr {max($cursor, $pin_x - $width / 2)}]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    lappend positions $x
    set cursor [expr {$x + $width}]
  }
  set limit [$box xMax]
  for {set i [expr {[llength $registers] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $registers $i 0]
    set width [[$inst getMaster] getWidth]
    set x [expr {min([lindex $positions $i], $limit - $width)}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_dbu) * $site_dbu}]
    lset positions $i $x
    set limit $x
  }
  if {[llength $positions] > 0 && [lindex $positions 0] < [$box xMin]} {
    fatal "[llength $registers] registers do not fit in row [$row getName]"
  }
  foreach entry $registers x $positions {
    set inst [lindex $entry 0]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
  }
}

# outlines for the layout picture
proc write_layout_boxes {path} {
  global sram_master
  set block [ord::get_db_block]
  set file [open $path w]
  set port_registers {}
  foreach sram [instances_of $sram_master] {
    foreach bus {A_DIN B_DOUT} {
      foreach entry [port_registers $sram $bus] {
        dict set port_registers [lindex $entry 0] 1
      }
    }
  }
  set box [$block getDieArea]
  puts $file "die [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  set box [$block getCoreArea]
  puts $file "core [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $file "blockage [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match PAD* $type]} {
      set kind pad
    } elseif {[[$inst getMaster] getName] eq $sram_master} {
      set kind sram
    } elseif {[string match spare_g* [$inst getName]]} {
      set kind spare
    } elseif {[dict exists $port_registers $inst]} {
      set kind port_register
    } elseif {[string match CORE* $type]} {
      set kind cell
    } else {
      continue
    }
    set box [$inst getBBox]
    puts $file "$kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
  close $file
}

# One tie cell per load is what repair_tie_fanout leaves. Near a macro, runs of up to 8 pins of one value
# within 20 um share the first tie of the run.
proc share_ties {macro} {
  set runs [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    foreach other [$net getITerms] {
      set tie [$other getInst]
      if {$tie ne $macro && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
        set box [$iterm getBBox]
        dict lappend runs [[$tie getMaster] getName] [list $iterm $tie [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set removed 0
  dict for {master entries} $runs {
    set first ""
    foreach entry [lsort -integer -index 2 $entries] {
      lassign $entry iterm tie x
      if {$first eq "" || $count == 8 || $x - $first_x > [dbu 20]} {
        set first $tie
        set first_x $x
        set net [[$first findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
        set count 1
        continue
      }
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
      incr count
      incr removed
    }
  }
  return $removed
}

proc instances_named {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# flops and SRAMs reached from a clock root cell through gates, buffers and muxes
proc clock_sinks {root} {
  set queue [list [net_of $root X]]
  set seen [dict create]
  set sinks {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_flop $inst] || [string match RM_IHPSG13* $master]} {
        lappend sinks $inst
      } elseif {[regexp {lgcp|buf|inv|mux2} $master] && [[$iterm getMTerm] getName] in {CLK A A0 A1}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [lmap entry [lsort -unique -index 0 [lmap inst $sinks { list [$inst getName] $inst }]] { lindex $entry 1 }]
}

# Cells moved to one spot for the legalizer to spread, with the gates that serve only them.
proc move_cluster {cells spot} {
  set members [dict create]
  foreach cell $cells {
    dict set members $cell 1
  }
  for {set round 0} {$round < 2} {incr round} {
    foreach cell [dict keys $members] {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
          set inst [$driver getInst]
          if {![$driver isOutputSignal] || [dict exists $members $inst] || [is_flop $inst] ||
              [[$inst getMaster] getType] ne "CORE"} continue
          set private 1
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set private 0
            }
          }
          if {$private} {
            dict set members $inst 1
          }
        }
      }
    }
  }
  foreach cell [dict keys $members] {
    $cell setLocation {*}$spot
    $cell setPlacementStatus PLACED
  }
  return [dict keys $members]
}

# Latest clock arrival at every register and SRAM clock pin, counted from the clock's port, of the edge that
# reaches the pin first. The controllers' own registers sit before the tree and are left out.
proc report_clock_insertion {path {excluded {}}} {
  global sram_master scan_excluded
  set pins [all_registers -clock_pins]
  foreach sram [get_cells -filter "ref_name == $sram_master" *] {
    lappend pins {*}[get_pins -of_objects $sram -filter "name == A_CLK || name == B_CLK"]
  }
  set arrivals [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    set skip 0
    foreach pattern [concat [lmap prefix $scan_excluded { string cat $prefix .* }] $excluded] {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] == 0} continue
    set arrival [sampling_arrival $pin]
    foreach clock $clocks {
      dict lappend arrivals $clock [list $arrival $name]
    }
    if {[string match *u_lane_receiver.lane_capture_reg/* $name]} {
      dict lappend arrivals "rx_clk lane capture" [list $arrival $name]
    }
  }
  set lines [list [format "%-20s %6s %9s %9s %7s  %s" group sinks earliest latest skew "latest sink"]]
  dict for {group entries} $arrivals {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] earliest
    lassign [lindex $sorted end] latest latest_name
    lappend lines [format "%-20s %6d %9.3f %9.3f %7.3f  %s" $group [llength $entries] $earliest $latest \
      [expr {$latest - $earliest}] $latest_name]
  }
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}

# input pins on a net, each with its place and pin capacitance
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_points {iterms} {
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set port [lindex [get_lib_pins "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"] 0]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [get_property $port capacitance]]
  }
  return $points
}

proc centre_of {points} {
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / double([llength $points]))}]
  return [list $x $y]
}

# Points split until each group has at most size members and an estimated load within limit (pF): the pins
# plus a Steiner estimate of the wire from the bounding box and the count. A group over the count is halved in
# multiples of size along its longer side, a group over the load at its widest gap.
proc split_by_load {points size limit} {
  global clock_wire_cap
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  set wire [expr {[microns [expr {$spread_x + $spread_y}]] * max(1.0, sqrt($count) / 1.5) * $clock_wire_cap}]
  set pins [tcl::mathop::+ {*}[lmap point $points { lindex $point 3 }]]
  if {$count <= $size && $wire + $pins <= $limit} {
    return [list $points]
  }
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  if {$count <= $size} {
    set half 1
    set widest -1
    for {set i 1} {$i < $count} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set half $i
      }
    }
  } else {
    set clusters [expr {($count + $size - 1) / $size}]
    set half [expr {(($clusters + 1) / 2) * $size}]
    if {$half >= $count} {
      set half [expr {$count / 2}]
    }
  }
  return [concat [split_by_load [lrange $sorted 0 [expr {$half - 1}]] $size $limit] \
    [split_by_load [lrange $sorted $half end] $size $limit]]
}

# A clock tree built level by level from the sinks of a net: each level groups what the net drives by load and
# distance and puts a buffer beside each group. Registers start at the leaves and enable gates join one level
# up, beside the leaf buffers, so that a gate and the buffer behind it match a leaf buffer and the level above
# it. loads and cells give the load limit and buffer of each level, the last entry for every level above. With
# split_x (dbu), no group takes loads from both sides of that line.
proc build_cluster_tree {net prefix size loads cells {split_x ""}} {
  global gate_master
  set count 0
  set level 0
  while {1} {
    set all [net_loads $net]
    if {[llength $all] <= $size && $level > 0} break
    set current {}
    foreach iterm $all {
      if {$level > 0 || [[$iterm getInst] getMaster] ne $gate_master} {
        lappend current $iterm
      }
    }
    if {[llength $current] == 0} {
      incr level
      continue
    }
    set limit [lindex $loads [expr {min($level, [llength $loads] - 1)}]]
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set points [pin_points $current]
    if {$split_x eq ""} {
      set groups [split_by_load $points $size $limit]
    } else {
      set west {}
      set east {}
      foreach point $points {
        if {[lindex $point 1] < $split_x} {
          lappend west $point
        } else {
          lappend east $point
        }
      }
      set groups {}
      foreach part [list $west $east] {
        if {[llength $part] > 0} {
          lappend groups {*}[split_by_load $part $size $limit]
        }
      }
    }
    foreach group $groups {
      lassign [centre_of $group] x y
      insert_buffer -buffer_cell $cell -load_pins [lmap point $group { get_pins [pin_name [lindex $point 0]] }] \
        -location [list [microns $x] [microns $y]] -buffer_name ${prefix}_${level}_${count}_ -net_name ${prefix}_${level}_${count}_
      incr count
    }
    puts "$prefix level $level: [llength $current] sinks in [llength $groups] groups"
    incr level
  }
  return $count
}

# Buffers that the tree builder put between a driver pin and the cells it feeds, where those sit beside it: its
# tree buffers and the wire repeaters of its net repair. A repeater left on the always-on net fed lane 8's enable gate
# from a leaf buffer 1,000 um away, and its registers set rx_clk's insertion (run r45).
proc remove_tree_buffers {inst pin} {
  set names {}
  set queue [list [net_of $inst $pin]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(clkbuf_|wire[0-9]+$)} [$load getName]]} {
        lappend names [$load getName]
        lappend queue [net_of $load X]
      }
    }
  }
  # remove_buffers with no names takes out every buffer in the design
  if {[llength $names] > 0} {
    remove_buffers {*}[lmap name $names { get_cells $name }]
  }
  return [llength $names]
}

# a strong buffer right at a weak clock gate's output, to drive the wire to the tree's root
proc buffer_clock_output {inst pin {cell sg13g2_buf_16} {name ""}} {
  set net [net_of $inst $pin]
  set box [$inst getBBox]
  if {$name eq ""} {
    set name [$inst getName]_drive
  }
  set buffer [insert_buffer -net [$net getName] \
    -buffer_cell $cell -location [list [microns [$box xMin]] [microns [$box yMin]]] \
    -buffer_name $name -net_name $name]
  return $buffer
}

# Skew repair after the tree
# The tree builder balances each gated branch on its own, so the gated registers and SRAMs of a clock arrive
# up to a gate and a subtree later than the free ones. Early branches get delay cells at the highest pin whose
# registers all arrive early, until every register lies within the window below the latest one.
set clock_delay_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_2 0.1}

proc clock_sink_pins {} {
  global sram_master scan_excluded
  set pins [all_registers -clock_pins]
  foreach sram [get_cells -filter "ref_name == $sram_master" *] {
    lappend pins {*}[get_pins -of_objects $sram -filter "name == A_CLK || name == B_CLK"]
  }
  set kept {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set skip 0
    foreach prefix $scan_excluded {
      if {[string match "$prefix.*" $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend kept $pin
    }
  }
  return $kept
}

proc clock_arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Behind an inverted clock a sink samples on the source's falling edge, half a period after the rising one.
proc sampling_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise <= $fall} {
    return $rise
  }
  return [expr {$rise - [get_property [lindex [get_property $pin clocks] 0] period] / 2.0}]
}

proc subtree_sinks {iterm} {
  global balance_sinks balance_kept balance_subtrees
  if {[dict exists $balance_subtrees $iterm]} {
    return [dict get $balance_subtrees $iterm]
  }
  set found {}
  if {[dict exists $balance_sinks $iterm] || [dict exists $balance_kept $iterm]} {
    set found [list $iterm]
  } elseif {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend found {*}[subtree_sinks $load]
        }
      }
    }
  }
  dict set balance_subtrees $iterm $found
  return $found
}

proc sink_range {sinks} {
  global balance_sinks
  set low 1e9
  set high -1e9
  foreach sink $sinks {
    if {![dict exists $balance_sinks $sink]} continue
    set arrival [clock_arrival [dict get $balance_sinks $sink]]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# Balancing cells of a later session are numbered on from those already in the design, since a name given
# twice would make insert_buffer pick its own suffix and could meet another cell's or net's name.
proc next_balance_index {} {
  set next 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_delay_([0-9]+)_} [$inst getName] -> index]} {
      set next [expr {max($next, $index + 1)}]
    }
  }
  return $next
}

# Delay cells have slow edges, so a register or SRAM clock pin behind them gets a buffer of its own last.
proc delay_clock_pin {iterm sinks low high} {
  global clock_delay_cells balance_count
  if {![info exists balance_count]} {
    set balance_count [next_balance_index]
  }
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set box [$iterm getBBox]
  set location [list [microns [$box xMin]] [microns [$box yMin]]]
  set sink [expr {[llength $sinks] == 1 && [lindex $sinks 0] eq $iterm}]
  set slow_edge 0
  for {set step 0} {$step < 12} {incr step} {
    lassign [sink_range $sinks] first last
    set need [expr {$low + 0.05 - $first}]
    set room [expr {$high - 0.05 - $last - ($sink ? 0.12 : 0.0)}]
    if {$need <= 0} break
    set chosen ""
    foreach {cell delay} $clock_delay_cells {
      if {$delay <= min($need + 0.1, $room)} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} break
    insert_buffer -buffer_cell $chosen -load_pins $pin -location $location \
      -buffer_name clock_delay_${balance_count}_ -net_name clock_delay_net_${balance_count}_
    incr balance_count
    set slow_edge [string match *dlygate* $chosen]
  }
  if {$sink && $slow_edge} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
      -buffer_name clock_delay_${balance_count}_ -net_name clock_delay_net_${balance_count}_
    incr balance_count
  }
}

# In shift every chain runs on scan_clk, so the registers at ports of a short tree (clk_bc) would clock far
# ahead of the others. Delay cells after the tree's root bring its latest register up to the target.
proc align_clock {clock root pin target} {
  global clock_delay_cells balance_count
  if {![info exists balance_count]} {
    set balance_count [next_balance_index]
  }
  set sinks {}
  foreach sink [clock_sink_pins] {
    if {$clock in [lmap item [get_property $sink clocks] { get_name $item }]} {
      lappend sinks $sink
    }
  }
  set net [net_of $root $pin]
  set box [$root getBBox]
  for {set step 0} {$step < 12} {incr step} {
    set last [tcl::mathfunc::max {*}[lmap sink $sinks { clock_arrival $sink }]]
    set need [expr {$target - $last}]
    set chosen ""
    foreach {cell delay} $clock_delay_cells {
      if {$delay <= $need + 0.05} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} break
    insert_buffer -net [$net getName] -buffer_cell $chosen -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name clock_delay_${balance_count}_ -net_name clock_delay_net_${balance_count}_
    incr balance_count
  }
  puts [format "%s: latest register at %.3f ns" $clock [tcl::mathfunc::max {*}[lmap sink $sinks { clock_arrival $sink }]]]
}

proc balance_net {net low high} {
  global balance_kept
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sinks [subtree_sinks $iterm]
    lassign [sink_range $sinks] first last
    if {$first >= $low} continue
    set kept 0
    foreach sink $sinks {
      if {[dict exists $balance_kept $sink]} {
        set kept 1
        break
      }
    }
    if {!$kept && $last - $first <= $high - $low - 0.1} {
      delay_clock_pin $iterm $sinks $low $high
    } else {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          balance_net [$output getNet] $low $high
        }
      }
    }
  }
}

# Registers of the clocks in kept, derived from this one, are not delayed with it, nor is the divider that
# feeds the derived clock's mux. A delayed branch ends at least headroom below the latest register.
proc balance_clock {clock root pin window {kept {}} {kept_mux ""} {headroom 0.0}} {
  global balance_sinks balance_kept balance_subtrees balance_count
  set balance_sinks [dict create]
  set balance_kept [dict create]
  set balance_subtrees [dict create]
  if {![info exists balance_count]} {
    set balance_count [next_balance_index]
  }
  set latest -1e9
  foreach sink [clock_sink_pins] {
    set clocks [lmap item [get_property $sink clocks] { get_name $item }]
    if {$clock in $clocks} {
      dict set balance_sinks [sta::sta_to_db_pin $sink] $sink
      set latest [expr {max($latest, [clock_arrival $sink])}]
    } else {
      foreach name $clocks {
        if {$name in $kept} {
          dict set balance_kept [sta::sta_to_db_pin $sink] 1
        }
      }
    }
  }
  if {$kept_mux ne ""} {
    foreach sink [dict keys $balance_sinks] {
      set queue [list [net_of [$sink getInst] Q]]
      for {set level 0} {$level < 3 && [llength $queue] > 0} {incr level} {
        set next {}
        foreach net $queue {
          if {$net eq "NULL"} continue
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            if {[[$load getInst] getName] eq $kept_mux} {
              dict unset balance_sinks $sink
              dict set balance_kept $sink 1
            } elseif {[regexp {^sg13g2_(buf|inv)} [[[$load getInst] getMaster] getName]]} {
              lappend next [net_of [$load getInst] [expr {[string match sg13g2_inv* [[[$load getInst] getMaster] getName]] ? "Y" : "X"}]]
            }
          }
        }
        set queue $next
      }
    }
  }
  # An SRAM read takes 5.6 of the 6.24 ns of a 160.32 MHz cycle at the slow corner, so a B_CLK pin is never
  # delayed: two balancing buffers on the B_CLK leaf of lanes 3 and 4 cost their reads 0.35 ns (run r38).
  global sram_master
  foreach sink [dict keys $balance_sinks] {
    if {[[[$sink getInst] getMaster] getName] eq $sram_master && [[$sink getMTerm] getName] eq "B_CLK"} {
      dict unset balance_sinks $sink
      dict set balance_kept $sink 1
    }
  }
  set before $balance_count
  balance_net [net_of $root $pin] [expr {$latest - $window}] [expr {$latest - $headroom}]
  lassign [sink_range [dict keys $balance_sinks]] first last
  puts [format "%s: %d delay cells, sinks %.3f to %.3f ns" $clock [expr {$balance_count - $before}] $first $last]
}

# The SRAM abstract has no antenna areas, so neither the router nor check_antennas sees the gates behind its
# pins. Each net into a macro gets a diode beside the pin, and each gate that a macro drives gets one too.
# Nets held by tie cells are left alone, since the tie's diffusion already discharges them.
proc protect_macro_pins {master diode} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $diode]
  set count 0
  foreach macro [instances_of $master] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set tied 0
      foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} continue
      set targets {}
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } else {
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && [$other getInst] ne $macro} {
            lappend targets $other
          }
        }
      }
      foreach target $targets {
        set cell [odb::dbInst_create $block $diode_master macro_diode_$count]
        [$cell findITerm A] connect $net
        set box [$target getBBox]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        incr count
      }
    }
  }
  return $count
}

# Nets that the functional constraints hold constant are never repaired, so test_mode and scan_en are released
# for the electrical repair to get their buffer trees.
proc repair_design_all {} {
  global test_controls
  unset_case_analysis [get_ports $test_controls]
  repair_design
  set_case_analysis 0 [get_ports $test_controls]
}
