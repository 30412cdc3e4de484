source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views_layout"}]
file mkdir $views_dir
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# bond pads
set bond_boxes {}
foreach bond [instances_of bondpad_70x70] {
  set box [$bond getBBox]
  lappend bond_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The core grid was made with pins on TopMetal1 and TopMetal2, so every strap and ring segment is part of
# the VDD or VSS port. The supply ports are cut back to their bond pads here, in memory only, and the
# straps go into the obstructions like any other metal.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set kept {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$rect in $bond_boxes} {
        lappend kept [list [$box getTechLayer] {*}$rect]
      }
    }
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach entry $kept {
    lassign $entry layer x0 y0 x1 y1
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
  }
}

# every port on bond pads only, every signal port on exactly one
set problems {}
foreach bterm [$block getBTerms] {
  set rects {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set off_pad 0
  foreach rect $rects {
    if {$rect ni $bond_boxes} {
      incr off_pad
    }
  }
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {[llength $rects] == 0 || $off_pad > 0 || (!$supply && [llength $rects] != 1)} {
    lappend problems "[$bterm getName]: [llength $rects] shapes, $off_pad off the bond pads"
  }
  set centres [lmap rect $rects {
    lassign $rect x0 y0 x1 y1
    format "(%.1f, %.1f)" [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]
  }]
  puts [format "port %-12s %-6s %s" [$bterm getName] [$bterm getSigType] [join $centres " "]]
}
if {[llength $problems] > 0} {
  fatal "ports not on their bond pads:\n[join $problems \n]"
}

write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
write_verilog -include_pwr_gnd $views_dir/${design}_power.v
