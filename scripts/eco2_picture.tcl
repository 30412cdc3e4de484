source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

# Boxes of the uplink region of release 2.2 for flow/lib/layout_image.py: cells, spare cells, the spares that the
# change uses, the output registers and the wires of every changed net.
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/6_final.odb
set block [ord::get_db_block]

set used {}
set input [open $eco_dir/eco2_spares.txt]
foreach line [split [string trim [read $input]] \n] {
  dict set used [lindex $line 0] 1
}
close $input
set changed {}
set input [open $eco_dir/eco2_nets.txt]
foreach name [split [string trim [read $input]] \n] {
  dict set changed $name 1
}
close $input

# the window: a square around the used spares and the output registers, with 40 um more on each side
set window {}
foreach inst [$block getInsts] {
  if {![dict exists $used [$inst getName]] && ![string match {u_uplink_serializer.up_data*_reg} [$inst getName]]} continue
  set box [$inst getBBox]
  if {$window eq ""} {
    set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $window x1 y1 x2 y2
    set window [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] \
      [expr {max($y2, [$box yMax])}]]
  }
}
lassign $window x1 y1 x2 y2
# square, since the picture is
set side [expr {max($x2 - $x1, $y2 - $y1)}]
set x1 [expr {($x1 + $x2 - $side) / 2}]
set x2 [expr {$x1 + $side}]
set y1 [expr {($y1 + $y2 - $side) / 2}]
set y2 [expr {$y1 + $side}]
set margin [dbu 40]
set file [open $::env(WINDOW) w]
puts $file [join [lmap v [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
  microns $v }] ,]
close $file

set output [open $::env(OUTPUT) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set type [[$inst getMaster] getType]
  if {[dict exists $used $name]} {
    set kind used_spare
  } elseif {[string match spare_g* $name]} {
    set kind spare
  } elseif {[string match {u_uplink_serializer.up_data*_reg} $name]} {
    set kind output_register
  } elseif {[string match CORE* $type] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    set kind cell
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $output "$kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
set wires 0
dict for {name flag} $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    fatal "changed net $name has no wires"
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        puts $output "changed_wire [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]"
        incr wires
      }
    }
  }
}
close $output
puts "[dict size $used] used spares, $wires wire shapes of [dict size $changed] nets"
