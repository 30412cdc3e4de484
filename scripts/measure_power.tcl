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

  # Where the power goes, for reading only: each cell's total, summed by unit (the register name's first
  # part), with clock-tree cells, clock gates and the remaining unnamed logic on lines of their own.
  proc clock_driver {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return 1
      }
    }
    return 0
  }
  set listing [file rootname $::env(VCD)]_instances.rpt
  report_power -instances [get_cells *] -digits 9 > $listing
  set sums [dict create]
  set units [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set unit "clock gates"
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && [clock_driver $inst]} {
      set unit "clock tree"
    } elseif {[regexp {^([A-Za-z0-9_]+)[.\[]} $name -> prefix]} {
      set unit $prefix
    } elseif {[string match sg13g2_IOPad* $master] || [string match RM_* $master]} {
      continue
    } else {
      set unit "other logic"
    }
    dict set units $name $unit
  }
  set file [open $listing r]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 5 && [string is double -strict [lindex $words 3]] && [dict exists $units [lindex $words 4]]} {
      set unit [dict get $units [lindex $words 4]]
      dict set sums $unit [expr {([dict exists $sums $unit] ? [dict get $sums $unit] : 0.0) + [lindex $words 3]}]
    }
  }
  close $file
  foreach {unit watts} [lsort -stride 2 -index 1 -real -decreasing $sums] {
    puts [format "UNIT %s %-28s %9.4f mW" $::env(LABEL) $unit [expr {1e3 * $watts}]]
  }
} on error {message} {
  puts "cannot measure power: $message"
  exit 1
}
