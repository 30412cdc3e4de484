# spare groups for metal-only changes

# kind, master and count of one group, in the order of their inputs on the ties
set spare_mix {
  flop sg13g2_dfrbp_1 2
  inv sg13g2_inv_2 2
  buf sg13g2_buf_4 1
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_1 1
  delay sg13g2_dlygate4sd3_1 2
}
# cells of the lower and the upper row of a group, west to east
set spare_rows {
  {flop_0 tiehi_0 tielo_0 tielo_1 flop_1}
  {inv_0 inv_1 buf_0 nand2_0 nand2_1 nor2_0 nor2_1 a21oi_0 o21ai_0 tielo_2 xor2_0 mux2_0 tielo_3 delay_0 delay_1}
}

# The regions where cells can stand, taken from the rows: the west strip beside the SRAM column, the east region,
# and the channel bands whose rows cross the column.
proc spare_regions {} {
  global sram_master
  set block [ord::get_db_block]
  set boxes [lmap sram [instances_of $sram_master] { $sram getBBox }]
  set column_west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set column_east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set core [$block getCoreArea]
  set west_end [$core xMin]
  set east_start [$core xMax]
  set band_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $column_west} {
      set west_end [expr {max($west_end, [$box xMax])}]
    } elseif {[$box xMin] >= $column_east} {
      set east_start [expr {min($east_start, [$box xMin])}]
    } else {
      lappend band_rows [list [$box yMin] [$box yMax]]
    }
  }
  set bands {}
  foreach rows [lsort -integer -index 0 $band_rows] {
    lassign $rows y0 y1
    if {[llength $bands] > 0 && [lindex $bands end 1] == $y0} {
      lset bands end 1 $y1
    } else {
      lappend bands [list $y0 $y1]
    }
  }
  return [list [list [$core xMin] $west_end] [list $east_start [$core xMax]] [list [$core yMin] [$core yMax]] $bands]
}

# Group centres: a column in the west strip, evenly spaced groups along each band, and a staggered lattice over
# the east region whose points near the edges are pulled inside it. Each group is 41.3 um by two rows.
proc spare_centres {} {
  global spare_reach_um spare_pitch_um spare_offset_um spare_band_groups spare_width_um
  lassign [spare_regions] west east span bands
  lassign $west west0 west1
  lassign $east east0 east1
  lassign $span bottom top
  set half_width [dbu [expr {$spare_width_um / 2}]]
  set row_height [dbu 3.78]
  set centres {}

  set x [expr {($west0 + $west1) / 2}]
  set reach [expr {[dbu $spare_reach_um] - ($x - $west0)}]
  set count [expr {int(ceil(double($top - $bottom) / (2 * $reach)))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [list $x [expr {round($bottom + ($top - $bottom) * ($index + 0.5) / $count)}]]
  }

  foreach band $bands {
    lassign $band y0 y1
    for {set index 0} {$index < $spare_band_groups} {incr index} {
      lappend centres [list [expr {round($west1 + ($east0 - $west1) * ($index + 0.5) / $spare_band_groups)}] \
        [expr {($y0 + $y1) / 2}]]
    }
  }

  set pitch [dbu $spare_pitch_um]
  lassign $spare_offset_um offset_x offset_y
  set lattice {}
  for {set a -4} {$a * $pitch < $east1 - $east0 + 4 * $pitch} {incr a} {
    for {set b -4} {$b * $pitch < $top - $bottom + 4 * $pitch} {incr b} {
      if {($a + $b) % 2} continue
      set x [expr {$east0 + [dbu $offset_x] + $a * $pitch}]
      set y [expr {$bottom + [dbu $offset_y] + $b * $pitch}]
      set outside [expr {max($east0 - $x, 0, $x - $east1) + max($bottom - $y, 0, $y - $top)}]
      if {$outside >= $pitch} continue
      set x [expr {min(max($x, $east0 + $half_width), $east1 - $half_width)}]
      set y [expr {min(max($y, $bottom + $row_height), $top - $row_height)}]
      lappend lattice [list $x $y]
    }
  }
  return [concat $centres [lsort -unique $lattice]]
}

proc spare_row_at {x0 x1 y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return ""
}

# One group around a centre: its two rows meet at the row boundary nearest the centre. The cells stay FIRM to
# the end, so that no later legalization moves a spare away from the site that a metal-only change relies on.
proc place_spare_group {group centre} {
  global spare_mix spare_rows
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $centre x y
  set masters [dict create tielo sg13g2_tielo tiehi sg13g2_tiehi]
  foreach {kind master count} $spare_mix {
    dict set masters $kind $master
  }
  set prefix [format spare_g%02d $group]

  set row_height [dbu 3.78]
  set first_row [[lindex [$block getRows] 0] getBBox]
  set boundary [expr {[$first_row yMin] + round(double($y - [$first_row yMin]) / $row_height) * $row_height}]
  set cells {}
  foreach names $spare_rows level {0 1} {
    set width 0
    foreach name $names {
      incr width [[$db findMaster [dict get $masters [lindex [split $name _] 0]]] getWidth]
    }
    set row_y [expr {$boundary + ($level - 1) * $row_height}]
    set site [dbu 0.48]
    set left [expr {$x - $width / 2}]
    set row [spare_row_at [expr {$left + $site}] [expr {$left + $width - $site}] $row_y]
    if {$row eq ""} {
      fatal "$prefix: no row holds [microns $width] um at [microns $left] [microns $row_y] um"
    }
    set row_box [$row getBBox]
    set cursor [expr {[$row_box xMin] + (($left - [$row_box xMin]) / $site) * $site}]
    set cursor [expr {min(max($cursor, [$row_box xMin]), [$row_box xMax] - $width)}]
    foreach name $names {
      lassign [split $name _] kind index
      set inst [odb::dbInst_create $block [$db findMaster [dict get $masters $kind]] ${prefix}_$name]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      dict set cells $name $inst
      incr cursor [[$inst getMaster] getWidth]
    }
  }
  set box [group_box [dict values $cells]]
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} continue
    set other [$inst getBBox]
    if {[$other xMin] < [lindex $box 2] && [$other xMax] > [lindex $box 0] && [$other yMin] < [lindex $box 3] && [$other yMax] > [lindex $box 1]} {
      fatal "$prefix overlaps [$inst getName]"
    }
  }
  foreach region [$block getRegions] {
    foreach other [$region getBoundaries] {
      if {[$other xMin] < [lindex $box 2] && [$other xMax] > [lindex $box 0] && [$other yMin] < [lindex $box 3] && [$other yMax] > [lindex $box 1]} {
        fatal "$prefix overlaps region [$region getName]"
      }
    }
  }

  # ties: RESET_B high, every other input low, eight loads a tie at most
  set high [odb::dbNet_create $block ${prefix}_high_0]
  [[dict get $cells tiehi_0] findITerm L_HI] connect $high
  set lows {}
  for {set index 0} {$index < 4} {incr index} {
    set net [odb::dbNet_create $block ${prefix}_low_$index]
    [[dict get $cells tielo_$index] findITerm L_LO] connect $net
    lappend lows $net
  }
  set loads 0
  foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      foreach iterm [[dict get $cells ${kind}_$index] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          $iterm connect $high
        } else {
          $iterm connect [lindex $lows [expr {$loads / 8}]]
          incr loads
        }
      }
    }
  }
  if {$loads > 32} {
    fatal "$prefix: $loads inputs on four low ties"
  }
  return [dict values $cells]
}

proc group_box {cells} {
  set boxes [lmap inst $cells { $inst getBBox }]
  return [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

# centroid of a group's cells, weighted by area
proc spare_centre_of {cells} {
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set cell_area [expr {double([$box getDX]) * [$box getDY]}]
    set area [expr {$area + $cell_area}]
    set sum_x [expr {$sum_x + $cell_area * ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + $cell_area * ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / $area}] [expr {$sum_y / $area}]]
}

# Farthest row site from its nearest group centre (Manhattan, from the site where a cell's origin would be),
# sampled every four sites.
proc spare_worst_reach {centres} {
  set step [dbu 1.92]
  set worst 0
  set where {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set near {}
    foreach centre $centres {
      lassign $centre cx cy
      lappend near [list $cx [expr {abs($y - $cy)}]]
    }
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
      set best inf
      foreach entry $near {
        lassign $entry cx dy
        set distance [expr {abs($x - $cx) + $dy}]
        if {$distance < $best} {
          set best $distance
        }
      }
      if {$best > $worst} {
        set worst $best
        set where [list $x $y]
      }
    }
  }
  return [list $worst $where]
}

proc place_spares {} {
  global spare_reach_um
  set groups {}
  set centres {}
  set group 0
  foreach centre [spare_centres] {
    set cells [place_spare_group $group $centre]
    lappend groups $cells
    lappend centres [spare_centre_of $cells]
    incr group
  }
  # Supplies are joined before dont_touch is set, since global_connect skips dont_touch cells. Flops stay free of
  # it, because a dont_touch flop stops the tree builder.
  global_connect
  set block [ord::get_db_block]
  foreach cells $groups {
    foreach inst $cells {
      if {![string match *_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_g* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  lassign [spare_worst_reach $centres] worst where
  set area 0
  foreach cells $groups {
    foreach inst $cells {
      set box [$inst getBBox]
      incr area [expr {[$box getDX] * [$box getDY]}]
    }
  }
  puts [format "spare cells: %d groups, %d cells, %.0f um2, farthest row site %.1f um from a group at %.1f %.1f um" \
    [llength $groups] [expr {20 * [llength $groups]}] [expr {[microns [microns $area]]}] [microns $worst] \
    [microns [lindex $where 0]] [microns [lindex $where 1]]]
  if {$worst > [dbu $spare_reach_um]} {
    fatal "a row site lies [microns $worst] um from the nearest spare group"
  }
  return $groups
}
