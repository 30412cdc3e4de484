source flow/kasos_efc/setup.tcl
source scripts/stage_database.tcl

# kind, master, cells a group
set kinds {
  inv sg13g2_inv_2 2
  buf sg13g2_buf_4 1
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_1 1
  delay sg13g2_dlygate4sd3_1 2
  flop sg13g2_dfrbp_1 2
  tielo sg13g2_tielo 4
  tiehi sg13g2_tiehi 1
}
set reach_um 200.0
set max_tie_loads 8
set max_area_pct 2.5

set failures 0
proc result {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-20s %s" $item $detail]
  } else {
    puts [format "FAIL  %-20s %s" $item $detail]
    incr failures
  }
}

proc some {names} {
  set shown [join [lrange $names 0 2] {, }]
  if {[llength $names] > 3} {
    append shown ", ..."
  }
  return $shown
}

proc faults {problems} {
  return [expr {[llength $problems] == 1 ? "1 fault" : "[llength $problems] faults"}]
}

proc tie_net {group kind index} {
  return [expr {$kind eq "tielo" ? "spare_g${group}_low_$index" : "spare_g${group}_high_$index"}]
}

proc loads_on {net driver} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return $loads
}

try {
  if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    read_db $::env(DATABASE)
    puts "database $::env(DATABASE)"
  } else {
    set stage [newest_stage 3_place]
    read_db $build_dir/$stage.odb
    puts "database $build_dir/$stage.odb ([stage_remark $stage])"
  }
  set block [ord::get_db_block]
  set per_micron [expr {double([$block getDbUnitsPerMicron])}]

  # spares by group
  set spares {}
  set unparsed {}
  set members [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_g(\d\d)_([a-z0-9]+)_(\d+)$} $name -> group kind index]} {
      lappend unparsed $name
      continue
    }
    lappend spares [list $inst $group $kind $index]
    dict lappend members $group [list $kind $index $inst]
  }
  if {[llength $spares] + [llength $unparsed] == 0} {
    result 0 "spare cells" "none in the database"
    throw {SPARES NONE} "no spare cells"
  }
  result [expr {[llength $unparsed] == 0}] "names" [expr {[llength $unparsed] == 0 ? \
    "[llength $spares] spare cells named spare_gNN_KIND_I" : "[llength $unparsed] cells named spare_* off the pattern, [some $unparsed]"}]

  # After a metal-only change, USED_SPARES names the list of wired spares, one a line: the cell, what it does,
  # and last, tied=PIN,... for inputs that stay on a tie net of the cell's group.
  set used [dict create]
  set eco [expr {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""}]
  if {$eco} {
    set spare_kinds [dict create]
    foreach entry $spares {
      dict set spare_kinds [[lindex $entry 0] getName] [lindex $entry 2]
    }
    set input [open $::env(USED_SPARES)]
    set lines [split [read $input] \n]
    close $input
    set list_problems {}
    set number 0
    foreach line $lines {
      incr number
      if {[string trim $line] eq ""} continue
      regexp {\S+} $line name
      set tied {}
      if {[regexp {\stied=(\S*)\s*$} $line -> pins]} {
        set tied [split $pins ,]
      }
      if {![dict exists $spare_kinds $name]} {
        lappend list_problems "line $number names no spare cell ($name)"
      } elseif {[dict get $spare_kinds $name] in {tielo tiehi}} {
        lappend list_problems "line $number names the tie $name"
      } elseif {[dict exists $used $name]} {
        lappend list_problems "line $number names $name again"
      } else {
        set inst [$block findInst $name]
        foreach pin $tied {
          set iterm [$inst findITerm $pin]
          if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} {
            lappend list_problems "line $number: $name has no input $pin"
          }
        }
        dict set used $name $tied
      }
    }
    if {[dict size $used] == 0 && [llength $list_problems] == 0} {
      lappend list_problems "no spare listed"
    }
    result [expr {[llength $list_problems] == 0}] "used list" [expr {[llength $list_problems] == 0 ? \
      "[dict size $used] spare cells listed in $::env(USED_SPARES)" : "[faults $list_problems] in $::env(USED_SPARES), [some $list_problems]"}]
  }

  # kinds and masters
  set expected [dict create]
  set header [format "%-8s" group]
  foreach {kind master count} $kinds {
    dict set expected $kind [list $master $count]
    append header [format " %5s" $kind]
  }
  puts ""
  puts "$header  result"
  set complete {}
  set partly_used {}
  set group_problems {}
  foreach group [lsort [dict keys $members]] {
    set counts [dict create]
    set problems {}
    foreach entry [dict get $members $group] {
      lassign $entry kind index inst
      dict incr counts $kind
      if {![dict exists $expected $kind]} {
        lappend problems "extra kind $kind"
        continue
      }
      lassign [dict get $expected $kind] master count
      if {$index >= $count} {
        lappend problems "extra [$inst getName]"
      }
      if {[[$inst getMaster] getName] ne $master} {
        lappend problems "[$inst getName] is [[$inst getMaster] getName]"
      }
    }
    set row [format "%-8s" g$group]
    foreach {kind master count} $kinds {
      set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      append row [format " %5d" $found]
      for {set index 0} {$index < $count} {incr index} {
        if {[$block findInst spare_g${group}_${kind}_$index] eq "NULL"} {
          lappend problems "no spare_g${group}_${kind}_$index"
        }
      }
    }
    set problems [lsort -unique $problems]
    set taken [lsort [lmap entry [dict get $members $group] {
      if {![dict exists $used [[lindex $entry 2] getName]]} continue
      string cat [lindex $entry 0] _ [lindex $entry 1]
    }]]
    if {[llength $problems] == 0 && [llength $taken] > 0} {
      lappend partly_used $group
      puts "$row  used [join $taken {, }]"
    } elseif {[llength $problems] == 0} {
      lappend complete $group
      puts "$row  complete"
    } else {
      puts "$row  [some $problems]"
      lappend group_problems "g$group: [some $problems]"
    }
  }
  set row [format "%-8s" expected]
  foreach {kind master count} $kinds {
    append row [format " %5d" $count]
  }
  puts $row
  puts ""
  set whole "[llength $complete] complete groups"
  if {$eco} {
    append whole ", [llength $partly_used] with used cells"
  }
  result [expr {[llength $group_problems] == 0 && [dict size $members] > 0}] "groups" \
    [expr {[llength $group_problems] == 0 ? $whole : \
    "[llength $group_problems] of [dict size $members] groups incomplete, [join [lrange $group_problems 0 2] {; }]"}]

  # centres of the complete groups, the centroid of their cell boxes
  set centres {}
  foreach group $complete {
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach entry [dict get $members $group] {
      set box [[lindex $entry 2] getBBox]
      set cell_area [expr {double([$box getDX]) * [$box getDY]}]
      set area [expr {$area + $cell_area}]
      set sum_x [expr {$sum_x + $cell_area * ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + $cell_area * ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend centres [expr {$sum_x / $area / $per_micron}] [expr {$sum_y / $area / $per_micron}] $group
  }

  # reach of every standard cell, fill included
  set spare_names [dict create]
  foreach entry $spares {
    dict set spare_names [[lindex $entry 0] getName] 1
  }
  foreach name $unparsed {
    dict set spare_names $name 1
  }
  set cells 0
  set cell_area 0.0
  set worst -1.0
  set worst_cell ""
  set worst_group ""
  set beyond 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} continue
    # the area share counts fill out, as the utilization check does
    if {[$master getType] ne "CORE_SPACER" && ![string match sg13g2_fill_* [$master getName]]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    if {[dict exists $spare_names [$inst getName]]} continue
    incr cells
    lassign [$inst getLocation] x y
    set x [expr {$x / $per_micron}]
    set y [expr {$y / $per_micron}]
    set nearest Inf
    set nearest_group ""
    foreach {centre_x centre_y group} $centres {
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    if {$nearest > $reach_um} {
      incr beyond
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
      set worst_group $nearest_group
    }
  }
  # A change uses up the groups it draws from, and no metal-only change can bring them back, so the reach that is
  # left is shown and not held to the limit.
  if {[llength $centres] == 0} {
    result 0 "reach" "no complete group for the $cells standard cells"
  } elseif {$cells == 0} {
    result 0 "reach" "no standard cells"
  } elseif {$eco} {
    puts [format "NOTE  %-20s %s" reach [format "%d of %d standard cells over %.0f um from every complete group, farthest %.1f um from g%s at %s" \
      $beyond $cells $reach_um $worst $worst_group [string map {\\ ""} $worst_cell]]]
  } else {
    set worst_text [format "%.1f um from g%s at %s" $worst $worst_group [string map {\\ ""} $worst_cell]]
    result [expr {$beyond == 0}] "reach" [expr {$beyond == 0 ? \
      [format "$cells standard cells within %.0f um of a complete group, farthest %s" $reach_um $worst_text] : \
      [format "$beyond of $cells standard cells over %.0f um from every complete group, farthest %s" $reach_um $worst_text]}]
  }

  # ties and their loads
  set tie_problems {}
  set tie_nets [dict create]
  set most_loads 0
  set ties 0
  foreach entry $spares {
    lassign $entry inst group kind index
    if {$kind ni {tielo tiehi}} continue
    incr ties
    set pin [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set wanted [tie_net $group $kind $index]
    if {$net eq "NULL"} {
      lappend tie_problems "[$inst getName] drives no net"
      continue
    }
    if {[$net getName] ne $wanted} {
      lappend tie_problems "[$inst getName] drives [$net getName], not $wanted"
      continue
    }
    dict set tie_nets $wanted $kind
    set loads 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      incr loads
      set load_name [[$load getInst] getName]
      if {![string match spare_g${group}_* $load_name] || [$load getIoType] ne "INPUT"} {
        lappend tie_problems "$wanted reaches $load_name/[[$load getMTerm] getName]"
      }
    }
    incr loads [llength [$net getBTerms]]
    if {[llength [$net getBTerms]] > 0} {
      lappend tie_problems "$wanted reaches a port"
    }
    set most_loads [expr {max($most_loads, $loads)}]
    if {$loads > $max_tie_loads} {
      lappend tie_problems "$wanted has $loads loads"
    }
  }
  result [expr {[llength $tie_problems] == 0 && $ties > 0}] "ties" [expr {[llength $tie_problems] == 0 ? \
    "$ties ties on their own nets, at most $most_loads loads each (limit $max_tie_loads)" : \
    "[faults $tie_problems], [some $tie_problems]"}]

  # inputs tied, outputs open
  set inputs 0
  set input_problems {}
  set output_problems {}
  foreach entry $spares {
    lassign $entry inst group kind index
    if {$kind in {tielo tiehi} || [dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] eq "INPUT"} {
        incr inputs
        set wanted [expr {$pin eq "RESET_B" ? "tiehi" : "tielo"}]
        if {$net eq "NULL"} {
          lappend input_problems "[$inst getName]/$pin open"
        } elseif {![string match spare_g${group}_* [$net getName]] || ![dict exists $tie_nets [$net getName]] || \
            [dict get $tie_nets [$net getName]] ne $wanted} {
          lappend input_problems "[$inst getName]/$pin on [$net getName]"
        }
      } elseif {$net ne "NULL"} {
        lappend output_problems "[$inst getName]/$pin on [$net getName]"
      }
    }
  }
  result [expr {[llength $input_problems] == 0 && $inputs > 0}] "inputs" [expr {[llength $input_problems] == 0 ? \
    "$inputs inputs on their group's tie nets, RESET_B high and the rest low" : \
    "[llength $input_problems] of $inputs not tied within the group, [some $input_problems]"}]
  result [expr {[llength $output_problems] == 0}] "outputs" [expr {[llength $output_problems] == 0 ? \
    "no spare output on a net" : "[llength $output_problems] on nets, [some $output_problems]"}]

  # used spares wired in: inputs off the tie nets but for those listed as tied, an output with a load
  if {$eco} {
    set used_problems {}
    set kept_tied 0
    foreach entry $spares {
      lassign $entry inst group kind index
      set name [$inst getName]
      if {![dict exists $used $name]} continue
      set driving 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        set on_tie [expr {$net ne "NULL" && [regexp {^spare_g\d\d_(low|high)_\d+$} [$net getName]]}]
        if {[$iterm getIoType] eq "INPUT"} {
          if {$net eq "NULL"} {
            lappend used_problems "$name/$pin open"
          } elseif {$pin in [dict get $used $name]} {
            incr kept_tied
            if {!$on_tie || ![string match spare_g${group}_* [$net getName]]} {
              lappend used_problems "$name/$pin listed as tied, on [$net getName]"
            }
          } elseif {$on_tie} {
            lappend used_problems "$name/$pin still on [$net getName]"
          }
        } elseif {$net ne "NULL" && [loads_on $net $iterm] > 0} {
          incr driving
        }
      }
      if {$driving == 0} {
        lappend used_problems "$name drives no load"
      }
    }
    result [expr {[llength $used_problems] == 0}] "used" [expr {[llength $used_problems] == 0 ? \
      "[dict size $used] listed spares wired in, each driving a load, tied inputs as listed: $kept_tied" : \
      "[faults $used_problems], [some $used_problems]"}]
  }

  # flops off the trees and chains
  set flops 0
  set flop_problems {}
  foreach entry $spares {
    lassign $entry inst group kind index
    if {$kind ne "flop" || [dict exists $used [$inst getName]]} continue
    incr flops
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master ne "sg13g2_dfrbp_1"} {
      lappend flop_problems "$name is $master"
    }
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend flop_problems "$name/$pin on [[$iterm getNet] getName]"
      }
    }
    set clock [$inst findITerm CLK]
    set net [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
    if {$net eq "NULL" || ![regexp "^spare_g${group}_low_\\d+$" [$net getName]] || [$net getSigType] eq "CLOCK"} {
      lappend flop_problems "$name/CLK on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
    if {[$inst isDoNotTouch]} {
      lappend flop_problems "$name is dont_touch"
    }
  }
  result [expr {[llength $flop_problems] == 0 && $flops > 0}] "flops" [expr {[llength $flop_problems] == 0 ? \
    "$flops sg13g2_dfrbp_1, CLK on a tie net, off every chain" : "[faults $flop_problems], [some $flop_problems]"}]

  # area, fixing, dont_touch
  set spare_area 0.0
  set loose {}
  set touchable {}
  foreach entry $spares {
    lassign $entry inst group kind index
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
    if {$kind ne "flop" && ![$inst isDoNotTouch]} {
      lappend touchable [$inst getName]
    }
  }
  set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 100.0}]
  result [expr {$share <= $max_area_pct && $spare_area > 0}] "area" [format "%.0f um2 of %.0f um2 of standard cells, %.2f%% (limit %.1f%%)" \
    [expr {$spare_area / $per_micron / $per_micron}] [expr {$cell_area / $per_micron / $per_micron}] $share $max_area_pct]
  result [expr {[llength $loose] == 0 && [llength $spares] > 0}] "firm" [expr {[llength $loose] == 0 ? \
    "[llength $spares] spare cells FIRM" : "[llength $loose] not FIRM, [some $loose]"}]
  result [expr {[llength $touchable] == 0 && [llength $spares] > 0}] "dont_touch" [expr {[llength $touchable] == 0 ? \
    "every spare gate and tie" : "[llength $touchable] without, [some $touchable]"}]
} trap {SPARES NONE} {} {
} on error {message} {
  result 0 "cannot check" $message
}

puts [expr {$failures == 0 ? "check_spares: PASS" : "check_spares: FAIL ($failures)"}]
exit [expr {$failures == 0 ? 0 : 1}]
