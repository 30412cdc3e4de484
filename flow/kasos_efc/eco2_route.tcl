source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl
source flow/kasos_efc/eco2_wires.tcl

# The changed nets of release 2.2 are routed in a session of their own, read from the change's DEF, in which every
# other routed net is made special with its shapes as special wires. On the routed database itself the router also
# moves neighbours and clock trunks, and neither FIXED wires nor dont_touch stop it.
set eco_dir $::env(ECO_DIR)
read_libraries slow
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $eco_dir/5_eco2_change.def
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

set changed {}
set input [open $eco_dir/eco2_routed.txt]
foreach name [split [string trim [read $input]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fatal "no net $name in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    fatal "$name still has its wires"
  }
  dict set changed $name $net
}
close $input

# hold every other wire
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set point [$piece cget -point]
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held $held nets as $boxes special shapes, routing [dict size $changed] nets"

# keep-outs from the router's checker on earlier attempts' spliced wiring (eco2_splice.tcl)
if {[file exists $eco_dir/eco2_keepouts.txt]} {
  set input [open $eco_dir/eco2_keepouts.txt]
  foreach line [split [string trim [read $input]] \n] {
    lassign $line layer x1 y1 x2 y2
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      fatal "keep-out on unknown layer $layer"
    }
    odb::dbObstruction_create $block $tech_layer [dbu [expr {$x1 - 0.3}]] [dbu [expr {$y1 - 0.3}]] \
      [dbu [expr {$x2 + 0.3}]] [dbu [expr {$y2 + 0.3}]]
    puts "keep-out on $layer at $x1 $y1 $x2 $y2 um"
  }
  close $input
}

# route the change
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-Metal5 $upper_adjustment
pin_access
global_route -congestion_report_file $eco_dir/reports/5_eco2_congestion.rpt -verbose
# A diode is a new cell, so antennas are repaired by jumpers alone, with a margin of 30%, since the detailed
# route of a long changed net can differ from its guide. Jumper repair after the detailed route found lane 2's
# antenna on its wire to g38 (Metal3 ratio 243 against 200) in a development run but inserted no jumper in three
# rounds, so such a pin is left to the next attempt of the change (below).
repair_antennas -jumper_only -ratio_margin 30 -iterations 3
detailed_route -output_drc $eco_dir/reports/5_eco2_drc.rpt -verbose 1 -droute_end_iter 16
set report [open $eco_dir/reports/5_eco2_drc.rpt]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  fatal "cannot read reports/5_eco2_drc.rpt"
}
# A violation at a spare's pin that the held wires leave without access cannot be mended by the router, so the
# spare is named for the next attempt of the change to leave out.
if {$markers > 0} {
  set blocked {}
  foreach {- nets x1 y1 x2 y2 layer} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $text] {
    foreach name [regexp -all -inline {net:\S+} $nets] {
      set name [string range $name 4 end]
      if {![dict exists $changed $name]} continue
      set net [dict get $changed $name]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$iterm getBBox]
        if {[string match spare_g* [$inst getName]] && [$box xMin] <= [dbu $x2] + 1000 && [dbu $x1] - 1000 <= [$box xMax] &&
            [$box yMin] <= [dbu $y2] + 1000 && [dbu $y1] - 1000 <= [$box yMax]} {
          dict set blocked [$inst getName] 1
        }
      }
    }
  }
  set output [open $eco_dir/eco2_blocked.txt w]
  puts $output [join [lsort [dict keys $blocked]] \n]
  close $output
  fatal "$markers routing violations left, in reports/5_eco2_drc.rpt, at the pins of [lsort [dict keys $blocked]]"
}
set violations [check_antennas -report_file $eco_dir/reports/5_eco2_antennas.rpt]
puts "antenna violations after routing: $violations"
# An antenna that jumpers cannot mend is left to the next attempt of the change, which leaves out the spare pin
# at the end of the long wire.
if {$violations > 0} {
  set report [open $eco_dir/reports/5_eco2_antennas.rpt]
  set text [read $report]
  close $report
  set pins [lsort -unique [regexp -all -inline {spare_g\d+_[a-z0-9]+_\d+/[A-Z0-9_]+} $text]]
  if {[llength $pins] == 0} {
    fatal "$violations antenna violations, none at a spare pin: reports/5_eco2_antennas.rpt"
  }
  set output [open $eco_dir/eco2_blocked.txt w]
  puts $output [join $pins \n]
  close $output
  fatal "$violations antenna violations on the changed nets, at $pins"
}

# wiring of the changed nets, replayed by eco2_splice.tcl on the change's database
set output [open $eco_dir/eco2_wires.txt w]
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fatal "$name was not routed"
  }
  puts $output [list $name [wire_ops $wire] [wire_opcodes $wire]]
}
close $output
puts "wrote $eco_dir/eco2_wires.txt"
