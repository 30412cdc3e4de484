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

proc read_libraries {} {
  global corner_libs threads
  set_thread_count $threads
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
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

proc load_stage {path} {
  read_libraries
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
  foreach line [split $output "\n"] {
    if {!$stitched && [regexp {^\s+\S+/SCD$} $line]} {
      incr skipped
      continue
    }
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
      continue
    }
    if {[string trim $line] ne ""} {
      lappend kept $line
    }
  }
  set file [open $report w]
  puts $file [join $kept "\n"]
  if {$skipped > 0} {
    puts $file "$skipped unstitched scan data inputs left out"
  }
  close $file
  puts "$mode: $skipped unstitched scan data inputs left out of the endpoint check"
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
