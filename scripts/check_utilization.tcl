set specified_start 0.52
set tolerance 0.01

proc finish {ok} {
  puts [expr {$ok ? "UTILIZATION PASS" : "UTILIZATION FAIL"}]
  exit [expr {$ok ? 0 : 1}]
}

# standard cells (fill aside) and macros over the core
proc utilization {path} {
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} error] || [$database getChip] eq "NULL"} {
    error "cannot read $path: $error"
  }
  set block [[$database getChip] getBlock]
  set per_micron [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $per_micron * [$master getHeight] / $per_micron}]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* $type] && $type ne "CORE_SPACER" && ![string match sg13g2_fill_* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $per_micron * [$core dy] / $per_micron}]
  odb::dbDatabase_destroy $database
  return [list $cells $cell_area $macros $macro_area $core_area [expr {($cell_area + $macro_area) / $core_area}]]
}

try {
  source flow/kasos_efc/setup.tcl
  source scripts/stage_database.tcl
  set final_stage [newest_stage 3_place]
  # an ECO keeps the floorplan of the build it started from
  set floorplan [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
  set rows [list [list 2_floorplan {*}[utilization $floorplan]] \
    [list $final_stage {*}[utilization $build_dir/$final_stage.odb]]]
  puts "databases   $floorplan and $build_dir/$final_stage.odb ([stage_remark $final_stage])"
  puts ""
  puts [format "%-12s %8s %12s %7s %12s %12s %8s" stage cells cell_um2 macros macro_um2 core_um2 percent]
  foreach row $rows {
    puts [format "%-12s %8d %12.0f %7d %12.0f %12.0f %8.2f" {*}[lrange $row 0 5] [expr {100 * [lindex $row 6]}]]
  }
  set start [lindex $rows 0 6]
  set ok [expr {abs($start - $specified_start) <= $tolerance + 1e-9}]
  puts ""
  puts [format "start %.2f%% against %.0f%% within %.0f point: %s; the %s figure is reported, not judged" \
    [expr {100 * $start}] [expr {100 * $specified_start}] [expr {100 * $tolerance}] [expr {$ok ? "ok" : "FAIL"}] \
    $final_stage]
  finish $ok
} on error {message} {
  puts "cannot measure: $message"
  finish 0
}
