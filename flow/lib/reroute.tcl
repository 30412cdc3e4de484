# pins of every net and the master of every cell, taken before an ECO change
proc netlist_snapshot {} {
  set block [ord::get_db_block]
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  return [list $pins $masters]
}

# Legalizes and routes what changed since the snapshot, inside an incremental global route that the caller
# has started. Only new and resized cells may move, so that the rest of the routing stands. The router keeps
# the old wires of a net whose pins changed, so those are taken out, and with -resized also the wires of every
# net on a resized cell.
proc reroute_changes {snapshot stage {option ""}} {
  global build_dir antenna_diode antenna_margin
  if {$option ni {"" -resized}} {
    error "reroute_changes: unknown option $option"
  }
  lassign $snapshot before masters
  set block [ord::get_db_block]

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    set resized 0
    if {$option eq "-resized"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $masters $inst] && [dict get $masters $inst] ne [[$inst getMaster] getName]} {
          set resized 1
        }
      }
    }
    if {$resized || ![dict exists $before $name] || [dict get $before $name] ne $pins} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "$changed nets changed"

  global_route -end_incremental -congestion_report_file $build_dir/reports/${stage}_congestion.rpt
  set route_options [list -output_drc $build_dir/reports/${stage}_drc.rpt -verbose 1]
  detailed_route {*}$route_options
  for {set round 0} {$round < 3 && [check_antennas -report_file $build_dir/reports/${stage}_antennas.rpt] > 0} {incr round} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    detailed_route {*}$route_options
  }
  check_antennas -report_file $build_dir/reports/${stage}_antennas.rpt
}
