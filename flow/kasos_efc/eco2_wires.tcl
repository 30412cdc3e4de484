# a net's wiring as a list of encoder steps, and its replay on another database
proc wire_ops {wire} {
  # The decoder cannot hand its patch rectangles to Tcl, so they are read from the wire's own stream (opcode 14,
  # then three operands), in the order that the decoder meets them.
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
    }
  }
  set decoder [odb::dbWireDecoder]
  set ops {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend ops [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend ops [list point {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point_ext {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend ops [list via [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_RECT {
        set rects [lassign $rects rect]
        if {[llength $rect] != 4} {
          error "patch rectangle without its operands"
        }
        lappend ops [list rect {*}$rect]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      } $odb::dbWireDecoder_RULE {
        lappend ops [list rule [[$decoder getRule] getName]]
      } default {
        error "wire opcode $op"
      }
  }
  if {[llength $rects] > 0} {
    error "[llength $rects] patch rectangles that the decoder did not meet"
  }
  return $ops
}

# opcodes of a wire's stream, for comparing two copies of the same wiring
proc wire_opcodes {wire} {
  return [lmap index [lsearch -all [lrepeat [$wire length] x] x] { $wire getOpcode $index }]
}

proc replay_wire {net ops} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach op $ops {
    set args [lassign $op kind]
    switch $kind {
      path {
        lassign $args layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $args junction type
        $encoder newPath $junction $type
      }
      short {
        lassign $args junction layer type
        $encoder newPathShort $junction [$tech findLayer $layer] $type
      }
      virtual {
        lassign $args junction layer type
        $encoder newPathVirtualWire $junction [$tech findLayer $layer] $type
      }
      point {
        $encoder addPoint {*}$args
      }
      point_ext {
        $encoder addPoint {*}$args
      }
      via {
        set via [$block findVia [lindex $args 0]]
        if {$via eq "NULL"} {
          error "no via [lindex $args 0] in the block"
        }
        $encoder addVia $via
      }
      tech_via {
        $encoder addTechVia [$tech findVia [lindex $args 0]]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        lassign $args inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
      default {
        error "cannot replay $kind"
      }
    }
  }
  $encoder end
}

# Shapes of one path of the wiring (the steps from one path step to the next), as {layer xMin yMin xMax yMax}.
proc path_boxes {block ops} {
  set tech [[$block getDataBase] getTech]
  set boxes {}
  set layer ""
  set last ""
  foreach op $ops {
    set args [lassign $op kind]
    switch $kind {
      path {
        set layer [$tech findLayer [lindex $args 0]]
        set last ""
      }
      point - point_ext {
        lassign $args x y extension
        set half [expr {[$layer getWidth] / 2}]
        set reach [expr {$extension eq "" ? $half : max($half, $extension)}]
        if {$last eq ""} {
          set last [list $x $y]
          continue
        }
        lassign $last x0 y0
        lappend boxes [list [$layer getName] [expr {min($x0, $x) - $reach}] [expr {min($y0, $y) - $reach}] \
          [expr {max($x0, $x) + $reach}] [expr {max($y0, $y) + $reach}]]
        set last [list $x $y]
      }
      via - tech_via {
        set via [expr {$kind eq "via" ? [$block findVia [lindex $args 0]] : [$tech findVia [lindex $args 0]]}]
        lassign $last x y
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
      rect {
        lassign $last x y
        lassign $args x1 y1 x2 y2
        lappend boxes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
      default {
        error "cannot take apart a wiring with $kind steps"
      }
    }
  }
  return $boxes
}

proc boxes_touch {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# A net that lost pins keeps the paths of its wiring that join its driver to its remaining pins, found breadth
# first from the driver, with the patches on them. The rest of its wires stay as they were, so the net needs no
# new route.
proc prune_wire {net cut_boxes} {
  set block [$net getBlock]
  set paths {}
  foreach op [wire_ops [$net getWire]] {
    if {[lindex $op 0] eq "path"} {
      lappend paths [list $op]
    } else {
      lset paths end [concat [lindex $paths end] [list $op]]
    }
  }
  set shapes [lmap path $paths { path_boxes $block $path }]
  set patches [lmap path $paths { expr {[lsearch -index 0 $path rect] >= 0} }]
  set count [llength $paths]
  set neighbours [lrepeat $count {}]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set joined 0
      foreach box [lindex $shapes $i] {
        foreach other [lindex $shapes $j] {
          if {[boxes_touch $box $other]} {
            set joined 1
            break
          }
        }
        if {$joined} break
      }
      if {$joined} {
        lset neighbours $i [concat [lindex $neighbours $i] $j]
        lset neighbours $j [concat [lindex $neighbours $j] $i]
      }
    }
  }
  proc touching {shapes pin} {
    set found {}
    set index 0
    foreach boxes $shapes {
      foreach box $boxes {
        if {[boxes_touch $box $pin]} {
          lappend found $index
          break
        }
      }
      incr index
    }
    return $found
  }

  # paths from the driver
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin [list Metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } else {
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin]
    }
  }
  if {$driver eq ""} {
    error "[$net getName] has no driver"
  }
  set parent [lrepeat $count -2]
  set queue {}
  foreach i [touching $shapes $driver] {
    lset parent $i -1
    lappend queue $i
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue i]
    foreach j [lindex $neighbours $i] {
      if {[lindex $parent $j] == -2 && ![lindex $patches $j]} {
        lset parent $j $i
        lappend queue $j
      }
    }
  }
  set kept [lrepeat $count 0]
  foreach load $loads {
    lassign $load name pin
    set reached [lmap i [touching $shapes $pin] { if {[lindex $parent $i] != -2} { set i } else continue }]
    if {[llength $reached] == 0} {
      error "[$net getName] does not reach $name"
    }
    for {set i [lindex $reached 0]} {$i >= 0} {set i [lindex $parent $i]} {
      lset kept $i 1
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $patches $i]} {
      foreach j [lindex $neighbours $i] {
        if {[lindex $kept $j] && ![lindex $patches $j]} {
          lset kept $i 1
        }
      }
    }
  }

  set ops {}
  set removed 0
  for {set i 0} {$i < $count} {incr i} {
    if {![lindex $kept $i]} {
      incr removed
      continue
    }
    set ops [concat $ops [lindex $paths $i]]
    foreach box [lindex $shapes $i] {
      lassign $box layer x1 y1 x2 y2
      foreach cut $cut_boxes {
        lassign $cut - cx1 cy1 cx2 cy2
        if {$layer in {Metal1 Via1} && $x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} {
          error "[$net getName] keeps $layer at [lrange $box 1 end] on a pin that it lost, at [lrange $cut 1 end]"
        }
      }
    }
  }
  odb::dbWire_destroy [$net getWire]
  replay_wire $net $ops
  return $removed
}
