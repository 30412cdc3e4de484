source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl
source flow/kasos_efc/eco2_wires.tcl

# The wiring that eco2_route.tcl found for the changed nets goes into the change's database, whose other wires
# are release 2.1's.
set eco_dir $::env(ECO_DIR)
set_thread_count $threads
read_db $eco_dir/5_eco2_change.odb
set block [ord::get_db_block]

set input [open $eco_dir/eco2_routed.txt]
set names [lsort [split [string trim [read $input]] \n]]
close $input

set spliced {}
set input [open $eco_dir/eco2_wires.txt]
while {[gets $input line] >= 0} {
  lassign $line name ops opcodes
  set net [$block findNet $name]
  if {$net eq "NULL" || $name ni $names} {
    fatal "$name is not a routed net of the change"
  }
  if {[$net getWire] ne "NULL"} {
    fatal "$name already has wires"
  }
  replay_wire $net $ops
  if {[wire_ops [$net getWire]] ne $ops || [wire_opcodes [$net getWire]] ne $opcodes} {
    fatal "$name: the replayed wiring differs from the routed one"
  }
  lappend spliced $name
}
close $input
if {[lsort $spliced] ne $names} {
  fatal "spliced [llength $spliced] of [llength $names] routed nets"
}
puts "spliced the wiring of [llength $spliced] nets"

set violations [check_antennas -report_file $eco_dir/reports/5_eco2_route_antennas.rpt]
if {$violations > 0} {
  fatal "$violations antenna violations after the splice"
}

# The router of the scratch session sees the held wires as special wiring, which it spaces by rules of its own:
# in a development build sign-off's checker found eco2_frame_hold's Metal2 0.17 um from a held net's via stack
# that the router had passed. The router's own checker, as sign-off runs it, therefore looks at the spliced
# wiring over the pins of the routed nets and 20 um around them. A marker on a routed net becomes a keep-out for
# the next attempt's routing, 0.3 um around the marker on its layer.
set box ""
foreach name $names {
  foreach iterm [[$block findNet $name] getITerms] {
    set pin [$iterm getBBox]
    if {$box eq ""} {
      set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$pin xMin])}] [expr {min($y1, [$pin yMin])}] [expr {max($x2, [$pin xMax])}] \
        [expr {max($y2, [$pin yMax])}]]
    }
  }
}
lassign $box x1 y1 x2 y2
set margin [dbu 20]
set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
set report_file $eco_dir/reports/5_eco2_splice_drc.rpt
file delete -force $report_file
drt::check_drc -box $box -output_file $report_file -marker_name eco2_splice
set category [$block findMarkerCategory eco2_splice]
if {$category eq "NULL" || ![file exists $report_file]} {
  fatal "the router's checker wrote no report"
}
set count [$category getMarkerCount]
set report [open $report_file]
set text [read $report]
close $report
set read [regexp -all -line {^\s*violation type} $text]
if {$read != $count} {
  fatal "read $read of $count markers in $report_file"
}
set keepouts {}
foreach {- nets x1 y1 x2 y2 layer} [regexp -all -inline \
  {srcs:([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $text] {
  set ours 0
  foreach name [regexp -all -inline {net:\S+} $nets] {
    if {[string range $name 4 end] in $names} {
      set ours 1
    }
  }
  if {$ours} {
    lappend keepouts [list $layer $x1 $y1 $x2 $y2 [string trim $nets]]
  }
}
puts "router's checker over [join [lmap v $box { microns $v }] { }] um: $count markers, [llength $keepouts] on the routed nets"
if {[llength $keepouts] > 0} {
  set output [open $eco_dir/eco2_keepouts_new.txt w]
  foreach keepout $keepouts {
    puts $output [lrange $keepout 0 4]
  }
  close $output
  fatal "[llength $keepouts] markers of the router's checker on the routed nets: [lmap k $keepouts { lindex $k 5 }]"
}
save_stage $eco_dir/5_eco2_route.odb
