source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_sck"}]
set output $::env(OUTPUT)
set count 20

# sign-off's table of this mode and corner
# Its corner folders carry the name of the standard-cell Liberty corner.
if {![regexp {sg13g2_stdcell_(\w+)\.lib$} [lindex [dict get $corner_libs $corner] 0] -> corner_name]} {
  fatal "no Liberty corner name for $corner"
}
set table $::env(SIGNOFF_DIR)/timing/$mode/$corner_name/sta.tsv
if {[catch {open $table} file]} {
  fatal "cannot read $table: $file"
}
set worst [dict create max {} min {}]
set number 0
set ended 0
while {[gets $file line] >= 0} {
  incr number
  if {$line eq "end"} {
    set ended 1
    continue
  }
  if {![string match "slack\t*" $line]} continue
  set fields [split $line \t]
  lassign $fields - side role port slack endpoint startpoint
  if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack] || $endpoint eq ""} {
    fatal "$table line $number cannot be read: $line"
  }
  if {![dict exists $worst $side $endpoint] || $slack < [lindex [dict get $worst $side $endpoint] 0]} {
    dict set worst $side $endpoint [list $slack $role $startpoint]
  }
}
close $file
if {!$ended} {
  fatal "$table has no end line, so sign-off's timing of $mode at $corner_name did not finish"
}
foreach side {max min} {
  if {[dict size [dict get $worst $side]] == 0} {
    fatal "$table holds no $side slack"
  }
}

# the rounds' own timing of the same database
set spef $build_dir/$stage[expr {$corner eq "typ" ? "" : "_$corner"}].spef
if {![file readable $spef] || [file mtime $spef] < [file mtime $build_dir/$stage.odb]} {
  fatal "$spef is missing or older than $build_dir/$stage.odb"
}
load_stage $build_dir/$stage.odb $corner
source $platform/setRC.tcl
set ::clock_tree_built 1
read_mode_constraints $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

set hold_margin [dict get $eco_hold_margins $corner]
set rows {}
set failures {}
foreach {side check} {max setup min hold} {
  set ends {}
  dict for {endpoint entry} [dict get $worst $side] {
    lappend ends [list $endpoint {*}$entry]
  }
  set differences {}
  foreach entry [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]] {
    lassign $entry endpoint signoff_slack role startpoint
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      set pin [get_ports -quiet $endpoint]
    }
    if {[llength $pin] != 1} {
      fatal "$mode $corner $check: endpoint $endpoint is not in $build_dir/$stage.odb"
    }
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 100 -sort_by_slack]
    if {[llength $paths] == 0} {
      fatal "$mode $corner $check: the timer finds no path to $endpoint"
    }
    set path [lindex $paths 0]
    set eco_slack [get_property $path slack]
    if {abs($eco_slack) > 1e6} {
      fatal "$mode $corner $check: $endpoint is not constrained here"
    }
    set difference [expr {$signoff_slack - $eco_slack}]
    lappend differences $difference
    lappend rows [list $mode $corner $check $role $endpoint [format %.6f $signoff_slack] [format %.6f $eco_slack] \
      [format %+.6f $difference] $startpoint [get_full_name [get_property $path startpoint]]]
    if {$check eq "hold" && $difference < -$hold_margin} {
      lappend failures [format "%s: sign-off %.4f ns, rounds %.4f ns" $endpoint $signoff_slack $eco_slack]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
  puts [format "%-8s %-5s %-6s %2d endpoints, sign-off minus rounds from %+.6f to %+.6f ns, mean %+.6f ns" $mode $corner \
    $check [llength $differences] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $mean]
}

set file [open $output w]
foreach row $rows {
  puts $file [join $row \t]
}
close $file

if {[llength $failures] > 0} {
  puts "$mode $corner hold: sign-off's slack is worse than the rounds' by more than their $hold_margin ns margin at"
  foreach line $failures {
    puts "  $line"
  }
  fatal "the hold margin at $corner does not cover sign-off"
}
