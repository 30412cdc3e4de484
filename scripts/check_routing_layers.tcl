# Own stand-in for the routing check's top_layer item: no routed signal or clock wire, and no via into one,
# above Metal5 on the newest routed database. Port pins are listed apart: with the pad ring every port is a
# bond pad, drawn by the kit's pad cell on TopMetal2, and carries no routed wire of its own.
set limit_layer Metal5
# opcodes of dbWireDecoder::next
set path_opcodes {0 1 2 3}
set block_via 6
set tech_via 7
set end_decode 12

proc finish {ok} {
  puts [expr {$ok ? "ROUTING LAYERS PASS" : "ROUTING LAYERS FAIL"}]
  exit [expr {$ok ? 0 : 1}]
}

try {
  source flow/kasos_efc/setup.tcl
  source scripts/stage_database.tcl
  set stage [newest_stage 5_route]
  if {$stage ni $routed_stages} {
    error "no routed database (newest is $stage)"
  }
  read_db $build_dir/$stage.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set limit [[$tech findLayer $limit_layer] getRoutingLevel]
  puts "database $build_dir/$stage.odb ([stage_remark $stage])"

  set nets 0
  set shapes 0
  set above {}
  set highest 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN ANALOG}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr nets
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $::end_decode} break
      if {$opcode in $::path_opcodes} {
        set layer [$decoder getLayer]
      } elseif {$opcode == $::tech_via} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $::block_via} {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        continue
      }
      incr shapes
      set level [$layer getRoutingLevel]
      set highest [expr {max($highest, $level)}]
      if {$level > $limit} {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
  if {$shapes == 0} {
    error "no routed signal wire found"
  }
  set port_layers [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr port_layers [[$box getTechLayer] getName]
      }
    }
  }
  puts "$nets routed signal and clock nets, $shapes wire shapes and vias; highest routing level $highest ($limit_layer is $limit)"
  puts "port pins by layer (bond pads of the pad cells, no routed wire): $port_layers"
  if {[llength $above] > 0} {
    puts "[llength $above] shapes above $limit_layer, the first: [join [lrange [lsort -unique $above] 0 9] {, }]"
  }
  finish [expr {[llength $above] == 0}]
} on error {message} {
  puts "cannot check: $message"
  finish 0
}
