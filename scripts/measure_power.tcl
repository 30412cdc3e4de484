source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl
source scripts/stage_database.tcl
proc fatal {message} {
  error $message
}

set typical_libs [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set groups {Sequential Combinational Clock Macro Pad Total}

try {
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]
  define_corners typical
  foreach lib $typical_libs {
    read_liberty -corner typical $lib
  }
  set stage [newest_stage 3_place]
  read_db $build_dir/$stage.odb
  set ::clock_tree_built 1
  read_mode_constraints $sdc_dir/func.sdc
  set_propagated_clock [all_clocks]
  set parasitics [load_parasitics $stage]
  puts "database $build_dir/$stage.odb ([stage_remark $stage]), parasitics $parasitics"

  read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
  tee -variable annotation -quiet {report_activity_annotation}
  puts $annotation
  set total 0
  set missing -1
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      incr total $count
      if {$source eq "unannotated"} {
        set missing $count
      }
    }
  }
  if {$total == 0 || $missing < 0} {
    error "no activity annotation report"
  }
  set annotated_pct [expr {100.0 * ($total - $missing) / $total}]
  puts [format "annotated %d of %d pins, %.1f%%" [expr {$total - $missing}] $total $annotated_pct]
  if {$annotated_pct < 95.0} {
    error [format "the activity covers %.1f%% of the pins, under 95%%" $annotated_pct]
  }
  tee -variable report -quiet {report_power -digits 6}
  puts $report

  # one figure a group, in watts: internal, switching, leakage, total
  set figures [dict create]
  foreach line [split $report "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] in $groups && [llength $words] >= 5 && [string is double -strict [lindex $words 4]]} {
      dict set figures [lindex $words 0] [lindex $words 4]
    }
  }
  foreach group $groups {
    if {![dict exists $figures $group]} {
      error "no $group line in report_power"
    }
  }
  set cells [expr {[dict get $figures Sequential] + [dict get $figures Combinational] + [dict get $figures Clock]}]
  puts [format "POWER %s annotated_pct=%.1f cells_mw=%.4f sequential_mw=%.4f combinational_mw=%.4f clock_mw=%.4f macro_mw=%.4f pad_mw=%.4f total_mw=%.4f" \
    $::env(LABEL) $annotated_pct [expr {1e3 * $cells}] [expr {1e3 * [dict get $figures Sequential]}] \
    [expr {1e3 * [dict get $figures Combinational]}] [expr {1e3 * [dict get $figures Clock]}] \
    [expr {1e3 * [dict get $figures Macro]}] [expr {1e3 * [dict get $figures Pad]}] [expr {1e3 * [dict get $figures Total]}]]
} on error {message} {
  puts "cannot measure power: $message"
  exit 1
}
