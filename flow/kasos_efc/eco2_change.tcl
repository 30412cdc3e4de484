source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl
source flow/kasos_efc/eco2_wires.tcl

# Release 2.2: the training pattern on the held uplink, wired from spare cells of release 2.1's final database.
# Every up_data output register takes its input OR (held AND bit_index[0]), the OR placed ahead of the register's
# hold delay cells. Nothing is placed, moved, resized or removed: spare inputs leave their ties and join new or
# existing nets.
set eco_dir $::env(ECO_DIR)
set start $::env(ECO_START)
set setup_bar 0.258
load_stage $start slow
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
read_mode_constraints $sdc_dir/capture.sdc
set_propagated_clock [all_clocks]

proc loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nearest point of a net's pins
proc net_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set d [distance [centre_of [$iterm getInst]] $point]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fatal "no instance $name"
  }
  return $inst
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fatal "no net $name"
  }
  return $net
}

# lane slack at the output registers' D pins, capture at the slow corner on estimated wires
proc lane_setup {} {
  estimate_parasitics -placement
  set slacks {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set path [find_timing_paths -to [get_pins "u_uplink_serializer.up_data\\\[$lane\\\]_reg/D"] -path_delay max \
      -group_path_count 1]
    lappend slacks [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  return $slacks
}

# room of each lane
# The least setup slack of the lane's output register in func and capture at the slow corner, on release 2.1's
# wires without fill and with the fill as this change draws it, less the 0.258 ns bar. The change's fill keeps
# clear of every net it routes, so release 2.1's fill on the nets that it splits is not counted against it; the
# table with release 2.1's own fill is printed beside it.
set room {}
set release_fill {}
for {set lane 0} {$lane < 8} {incr lane} {
  dict set room $lane 1e9
  dict set release_fill $lane 1e9
}
foreach state {base guarded fill} {
  foreach mode {func capture} {
    set file $eco_dir/reports/room_${state}_${mode}_slow.tsv
    if {![file exists $file]} {
      fatal "$file is missing"
    }
    set input [open $file]
    gets $input
    while {[gets $input line] >= 0} {
      lassign [split $line \t] lane setup
      if {![string is double -strict $setup] || ![dict exists $room $lane]} {
        fatal "$file: cannot read '$line'"
      }
      set table [expr {$state eq "fill" ? "release_fill" : "room"}]
      dict set $table $lane [expr {min([dict get [set $table] $lane], $setup - $setup_bar)}]
    }
    close $input
  }
}
dict for {lane value} $room {
  if {$value > 1e8} {
    fatal "no room figure for lane $lane"
  }
}

# OR points
# Each lane's OR goes between the cell that selects the lane's next bit and the first of the register's hold delay
# cells, so that the held term passes through those delay cells as the data does.
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
  set register [inst_of "u_uplink_serializer.up_data\\\[$lane\\\]_reg"]
  set sink [$register findITerm D]
  while 1 {
    set source [driver_of [$sink getNet]]
    if {$source eq "NULL"} {
      fatal "up_data\[$lane\]: no driver before its D pin"
    }
    if {![string match sg13g2_dlygate* [[[$source getInst] getMaster] getName]]} {
      break
    }
    set sink [[$source getInst] findITerm A]
  }
  dict set lanes $lane [dict create sink $sink net [$sink getNet] source [centre_of [$source getInst]] \
    target [centre_of [$sink getInst]]]
}

# spare groups
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d\d)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} {
    dict set groups $group ${kind}_$index $inst
  }
}
proc spare {group cell} {
  global groups blocked
  set inst [dict get $groups $group $cell]
  if {[dict exists $blocked [$inst getName]]} {
    fatal "spare [$inst getName] was left out"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      fatal "spare [$inst getName] is already in use"
    }
  }
  return $inst
}
proc group_centre {group} {
  global groups
  set centres [lmap inst [dict values [dict get $groups $group]] { centre_of $inst }]
  set x [::tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]]
  set y [::tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]]
  return [list [expr {round($x / double([llength $centres]))}] [expr {round($y / double([llength $centres]))}]]
}

# Pin access among the held wires. The routers of release 2.1 ran wires over the pins of the unused spares, and those
# wires stay, so a spare pin on which no single-cut Via1 can land its Metal2 pad 0.21 um clear of every other net's
# Metal2 is left without access (g49's inv_0 output lies under two frame clock leaves with 0.28 um between them). A
# pin's own tie is no obstacle here, since the change takes its wires off the pins it cuts; the pins are checked
# again once the ties have lost those wires. Each pin is tried on every Metal2 track that crosses its Metal1
# rectangles, since the router took the track even where a spot between tracks was clear (g48's nand2_1 output under
# net7744).
set grid_step 20000
proc metal2_grid {} {
  global grid_step
  set grid {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          if {[[$via getBottomLayer] getName] ni {Metal1 Metal2}} continue
        } elseif {[[$shape getTechLayer] getName] ne "Metal2"} continue
        set box [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        for {set gx [expr {[$shape xMin] / $grid_step}]} {$gx <= [$shape xMax] / $grid_step} {incr gx} {
          for {set gy [expr {[$shape yMin] / $grid_step}]} {$gy <= [$shape yMax] / $grid_step} {incr gy} {
            dict lappend grid $gx,$gy $box
          }
        }
      }
    }
  }
  return $grid
}
set metal2_grid [metal2_grid]
set via_pads {}
foreach name {Via1_XY Via1_YX Via1_XX Via1_YY} {
  set via [[ord::get_db_tech] findVia $name]
  set pads {}
  foreach box [$via getBoxes] {
    dict set pads [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend via_pads $pads
}
proc pin_rects {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  set width [$master getWidth]
  set height [$master getHeight]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal1"} continue
      switch [$inst getOrient] {
        R0 { lappend rects [list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]] }
        MX { lappend rects [list [expr {$x0 + [$box xMin]}] [expr {$y0 + $height - [$box yMax]}] [expr {$x0 + [$box xMax]}] [expr {$y0 + $height - [$box yMin]}]] }
        default { fatal "[$inst getName]: orientation [$inst getOrient]" }
      }
    }
  }
  return $rects
}
proc pin_reachable {iterm} {
  global metal2_grid grid_step via_pads
  set own [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  foreach rect [pin_rects $iterm] {
    lassign $rect x1 y1 x2 y2
    set xs {}
    for {set x [expr {($x1 / 480 + 1) * 480}]} {$x < $x2} {incr x 480} {
      lappend xs $x
    }
    set ys [list [expr {($y1 + $y2) / 2}]]
    for {set y [expr {($y1 / 105 + 1) * 105}]} {$y < $y2} {incr y 105} {
      lappend ys $y
    }
    foreach x $xs {
      foreach y $ys {
        foreach pads $via_pads {
          lassign [dict get $pads Metal1] a1 b1 a2 b2
          if {$x + $a1 < $x1 || $x + $a2 > $x2 || $y + $b1 < $y1 || $y + $b2 > $y2} continue
          lassign [dict get $pads Metal2] a1 b1 a2 b2
          set px1 [expr {$x + $a1 - 210}]
          set py1 [expr {$y + $b1 - 210}]
          set px2 [expr {$x + $a2 + 210}]
          set py2 [expr {$y + $b2 + 210}]
          set clear 1
          for {set gx [expr {$px1 / $grid_step}]} {$clear && $gx <= $px2 / $grid_step} {incr gx} {
            for {set gy [expr {$py1 / $grid_step}]} {$clear && $gy <= $py2 / $grid_step} {incr gy} {
              if {![dict exists $metal2_grid $gx,$gy]} continue
              foreach box [dict get $metal2_grid $gx,$gy] {
                lassign $box name bx1 by1 bx2 by2
                if {$name eq $own} continue
                if {$bx1 < $px2 && $px1 < $bx2 && $by1 < $py2 && $py1 < $by2} {
                  set clear 0
                  break
                }
              }
            }
          }
          if {$clear} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
# The pins that a cell wires in each role; an input not named stays on its tie.
proc role_pins {kind role} {
  set cell [lindex [split $kind _] 0]
  switch -- $role,$cell {
    nor,nor2 { return {A B Y} }
    nor,a21oi { return {A1 A2 B1 Y} }
    inverter,inv { return {A Y} }
    inverter,nand2 { return {A B Y} }
    inverter,o21ai { return {A1 A2 B1 Y} }
    inverter,a21oi { return {A2 B1 Y} }
    nand,nand2 { return {A B Y} }
    nand,o21ai { return {A1 A2 B1 Y} }
    pattern,mux2 { return {S A1 X} }
    held,flop { return {D CLK RESET_B Q} }
    buffer,buf { return {A X} }
    delay,delay { return {A X} }
  }
  fatal "no role $role for $kind"
}
set reachable {}
proc pin_free {inst pin} {
  global reachable blocked
  set name [$inst getName]/$pin
  if {[dict exists $blocked $name]} {
    return 0
  }
  if {![dict exists $reachable $name]} {
    set iterm [$inst findITerm $pin]
    set ok [pin_reachable $iterm]
    if {!$ok} {
      puts "no access: $name"
    }
    dict set reachable $name $ok
  }
  return [dict get $reachable $name]
}
proc spare_reachable {inst role} {
  global groups
  regexp {^spare_g\d+_(.*)$} [$inst getName] -> kind
  foreach pin [role_pins $kind $role] {
    if {![pin_free $inst $pin]} {
      return 0
    }
  }
  return 1
}

# Cells of a group by role, fastest first. A NOR2 is a nor2 or the a21oi with its AND inputs joined on the
# pattern (the data on B1); an inverter is an inv, a nand2 or o21ai with all inputs joined, or the a21oi with A2
# and B1 joined and A1 left on its low tie. The group's pattern is its mux2 (bit_index[0] while held is high), or
# another group's where its mux2 has no access. No role takes a tie, because a tie net that gains a pin must be
# routed again among the held wires, where the pins of the unused spares beside it left the router stuck, while a
# tie net that only loses pins keeps its wires. The mux2 is no OR here, since without a tie it takes the data on
# its select (0.87 ns more on lane 5 at the slow corner).
# Once the NOR2s are paired, the cells left make ORs of the NAND form (De Morgan): an inverter on the data, then a
# NAND2 of the inverted data and the inverted pattern (the o21ai with A1 and A2 joined, or a nand2), the inverted
# pattern being a NAND2 of held and bit_index[0] in the nearest group with one free. Run r30 stopped at the room
# gate because g48, the one group in reach of lanes 0, 6 and 7, had NOR2s for two ORs alone.
# A tie net that loses pins keeps its other wires, which can leave a trunk over the pins of a cell that the change
# wires (g48's low_2 runs over the o21ai's inputs to the a21oi); the access check after the change names such
# pins, and the next attempt leaves them out in every role that wires them.
set nor_cells {nor2_0 nor2_1 a21oi_0}
set inverter_cells {inv_0 inv_1 a21oi_0 nand2_0 nand2_1 o21ai_0}
set nand_cells {o21ai_0 nand2_0 nand2_1}
set blocked {}
if {[file exists $eco_dir/blocked_spares.txt]} {
  set input [open $eco_dir/blocked_spares.txt]
  foreach name [split [string trim [read $input]] \n] {
    dict set blocked $name 1
  }
  close $input
  puts "left out, cells or pins without access in an earlier attempt: [lsort [dict keys $blocked]]"
}
proc free_cells {group kinds role} {
  global groups blocked
  set free {}
  foreach kind $kinds {
    if {[dict exists $groups $group $kind] && ![dict exists $blocked [[dict get $groups $group $kind] getName]] &&
        [spare_reachable [dict get $groups $group $kind] $role]} {
      lappend free $kind
    }
  }
  return $free
}
# the group's cells for its pattern and its ORs: {and_cells slots}, each slot {form first second}: {nor NOR2
# inverter} or {nand inverter NAND2}; a group whose mux2 is blocked takes the pattern of the nearest group that
# makes one, since a nand2 and an inverter for its own would cost it an OR
proc group_plan {group} {
  global nor_cells inverter_cells nand_cells
  set nors [free_cells $group $nor_cells nor]
  set inverters [free_cells $group $inverter_cells inverter]
  set nands [free_cells $group $nand_cells nand]
  set and_cells [free_cells $group mux2_0 pattern]
  set slots {}
  foreach nor $nors {
    set inverters [lsearch -all -inline -not -exact $inverters $nor]
    set nands [lsearch -all -inline -not -exact $nands $nor]
    if {[llength $inverters] == 0} break
    set inverters [lassign $inverters inverter]
    set nands [lsearch -all -inline -not -exact $nands $inverter]
    lappend slots [list nor $nor $inverter]
  }
  while {[llength $nands] > 0} {
    set nands [lassign $nands nand]
    set rest [lsearch -all -inline -not -exact $inverters $nand]
    if {[llength $rest] == 0} break
    set inverter [lindex $rest 0]
    lappend slots [list nand $inverter $nand]
    set inverters [lsearch -all -inline -not -exact $rest $inverter]
    set nands [lsearch -all -inline -not -exact $nands $inverter]
  }
  return [list $and_cells $slots]
}
# a NAND2's pins: {joined first inputs, second input}
proc nand_pins {cell} {
  if {[string match *o21ai* [$cell getName]]} {
    return {{A1 A2} B1}
  }
  return {A B}
}
# an inverter's inputs, and those left on their tie
proc inverter_pins {cell} {
  if {[string match *a21oi* [$cell getName]]} {
    return {{A2 B1} A1}
  }
  set inputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  return [list $inputs {}]
}

# Lane to slot, by trial: each lane is wired through each OR slot of each of the six groups nearest its first
# delay cell in turn, and its estimated capture slack at the slow corner read. A spare of one drive
# strength that drives a long wire to the register costs far more than the wire's length suggests (lane 5 through
# g49, 450 um from its register, lost 0.95 ns in the estimate against 0.26 to 0.31 for the lanes near their
# groups).
proc lane_slack {lane} {
  estimate_parasitics -placement
  set path [find_timing_paths -to [get_pins "u_uplink_serializer.up_data\\\[$lane\\\]_reg/D"] -path_delay max \
    -group_path_count 1]
  return [get_property $path slack]
}
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set fixed [list $inst [$inst isDoNotTouch]]
  foreach object [list $old $net] {
    if {$object ne "NULL" && $object ne ""} {
      lappend fixed $object [$object isDoNotTouch]
    }
  }
  foreach {object flag} $fixed {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach {object flag} $fixed {
    $object setDoNotTouch $flag
  }
}
# trials of earlier attempts of this build, by lane, group and cells
set trial_cache {}
if {[file exists $eco_dir/trials.txt]} {
  set input [open $eco_dir/trials.txt]
  while {[gets $input line] >= 0} {
    dict set trial_cache [lrange $line 0 end-1] [lindex $line end]
  }
  close $input
}
proc trial {lane group slot} {
  global lanes groups block trial_cache eco_dir
  set sink [dict get $lanes $lane sink]
  set data [dict get $lanes $lane net]
  lassign [lindex [group_plan $group] 1 $slot] form first second
  if {$form eq ""} {
    return ""
  }
  set key [expr {$form eq "nor" ? [list $lane $group $first $second] : [list $lane $group nand $first $second]}]
  if {[dict exists $trial_cache $key]} {
    return [dict get $trial_cache $key]
  }
  set first [dict get $groups $group $first]
  set second [dict get $groups $group $second]
  # pins as they were, to be put back
  set saved {}
  foreach cell [list $first $second] {
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend saved $iterm [$iterm getNet]
      }
    }
  }
  set middle [odb::dbNet_create $block eco2_trial_middle]
  set output [odb::dbNet_create $block eco2_trial_output]
  set other [odb::dbNet_create $block eco2_trial_pattern]
  reconnect $sink $output
  if {$form eq "nor"} {
    # the NOR2's other input stays on its low tie, and the inverter takes the middle on its every input
    set input [expr {[string match *a21oi* [$first getName]] ? "B1" : "A"}]
    reconnect [$first findITerm $input] $data
    reconnect [$first findITerm Y] $middle
    foreach pin [lindex [inverter_pins $second] 0] {
      reconnect [$second findITerm $pin] $middle
    }
    reconnect [$second findITerm Y] $output
  } else {
    # the inverted pattern is a net without a driver, so that the NAND2 is not held at a constant
    foreach pin [lindex [inverter_pins $first] 0] {
      reconnect [$first findITerm $pin] $data
    }
    reconnect [$first findITerm Y] $middle
    lassign [nand_pins $second] firsts b
    foreach pin $firsts {
      reconnect [$second findITerm $pin] $middle
    }
    reconnect [$second findITerm $b] $other
    reconnect [$second findITerm Y] $output
  }
  set slack [lane_slack $lane]
  foreach {iterm net} $saved {
    reconnect $iterm [expr {$net eq "NULL" ? "" : $net}]
  }
  reconnect $sink $data
  odb::dbNet_destroy $middle
  odb::dbNet_destroy $output
  odb::dbNet_destroy $other
  set file [open $eco_dir/trials.txt a]
  puts $file [concat $key $slack]
  close $file
  return $slack
}

# estimated lane slack before the change
set before [lane_setup]
set needs {}
puts "lane  group  slot  form  distance um  need ns  margin ns"
dict for {lane info} $lanes {
  set base [lane_slack $lane]
  set nearest [lsort -integer -index 1 [lmap group [dict keys $groups] {
    list $group [distance [group_centre $group] [dict get $info target]] }]]
  foreach entry [lrange $nearest 0 5] {
    lassign $entry group d
    set slots [lindex [group_plan $group] 1]
    for {set slot 0} {$slot < [llength $slots]} {incr slot} {
      set slack [trial $lane $group $slot]
      if {$slack eq ""} continue
      set need [expr {$base - $slack}]
      dict set needs $lane $group,$slot $need
      puts [format "%4d  g%s   %4d  %-4s  %11.1f  %+7.3f  %+9.3f" $lane $group $slot [lindex $slots $slot 0] \
        [microns $d] $need [expr {[dict get $room $lane] - $need}]]
      # a group out of reach by its first slot is not tried further
      if {[dict get $room $lane] - $need < -0.1} break
    }
  }
}
if {[lane_setup] ne $before} {
  fatal "the trials left the netlist changed"
}

# The assignment of lanes to OR slots with the largest least margin over all lanes, found by search: a lane that
# takes its best slot first can leave a tighter lane nothing (lane 7 has room in g48 alone). Among assignments
# with the same least margin to the picosecond, the one with the largest sum of margins, each counted up to
# 0.15 ns, is taken, and among those the least sum of distances from the lanes' registers to their groups: the
# estimate of a lane's need missed by up to 66 ps once the patterns were wired (lane 1 through g42), while a
# margin beyond that buys nothing and a long changed wire costs power and antenna area (lane 2 sent 377 um to g38
# gave a Metal3 antenna ratio of 243 against 200).
set margin_cap 150
set options {}
dict for {lane info} $lanes {
  set list {}
  dict for {slot need} [dict get $needs $lane] {
    set group [lindex [split $slot ,] 0]
    lappend list [list $slot [expr {round(1000 * ([dict get $room $lane] - $need))}] \
      [distance [group_centre $group] [dict get $info target]]]
  }
  dict set options $lane [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $list]]
}
set order [lsort -integer -index 1 [lmap lane [dict keys $options] { list $lane [lindex [dict get $options $lane] 0 1] }]]
set order [lmap entry $order { lindex $entry 0 }]
set best {-1000000000 0 0}
set best_choice {}
set nodes 0
# 1 if {a1 a2 a3} is better than {b1 b2 b3}: larger least margin, larger capped sum, smaller distance
proc better {a b} {
  lassign $a a1 a2 a3
  lassign $b b1 b2 b3
  if {$a1 != $b1} { return [expr {$a1 > $b1}] }
  if {$a2 != $b2} { return [expr {$a2 > $b2}] }
  return [expr {$a3 < $b3}]
}
proc search {index choice used least sum length} {
  global order options best best_choice margin_cap nodes
  if {[incr nodes] > 5000000} {
    fatal "the search of lane assignments did not end within 5000000 steps"
  }
  # bound: the least margin cannot rise, the capped sum rises at most to the cap for each lane left
  set left [expr {[llength $order] - $index}]
  if {![better [list $least [expr {$sum + $left * $margin_cap}] $length] $best]} return
  if {$index == [llength $order]} {
    set best [list $least $sum $length]
    set best_choice $choice
    return
  }
  set lane [lindex $order $index]
  foreach option [dict get $options $lane] {
    lassign $option slot margin d
    if {[dict exists $used $slot]} continue
    dict set used $slot 1
    search [expr {$index + 1}] [dict replace $choice $lane $slot] $used [expr {min($least, $margin)}] \
      [expr {$sum + min($margin, $margin_cap)}] [expr {$length + $d}]
    dict unset used $slot
  }
}
search 0 {} {} 1000000000 0 0
puts "assignment: least margin [lindex $best 0] ps, capped sum [lindex $best 1] ps, [format %.1f [microns [lindex $best 2]]] um, $nodes steps"
if {[dict size $best_choice] != [dict size $lanes]} {
  fatal "no assignment of the lanes to free OR slots"
}
set members {}
dict for {lane choice} $best_choice {
  lassign [split $choice ,] group slot
  dict lappend members $group $lane
  dict set lanes $lane group $group
  dict set lanes $lane slot $slot
}

puts "lane  room ns  with release 2.1's fill ns  group  slot  form  need ns"
dict for {lane info} $lanes {
  set group [dict get $info group]
  set slot [dict get $info slot]
  puts [format "%4d  %+7.3f  %+27.3f  g%s   %4d  %-4s  %+7.3f" $lane [dict get $room $lane] \
    [dict get $release_fill $lane] $group $slot [lindex [group_plan $group] 1 $slot 0] \
    [dict get $needs $lane $group,$slot]]
}

# branches of a signal: the nets that carry it through buffers, from its source down or from its loads up
proc branches_down {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[branches_down [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
proc branches_up {nets} {
  set found {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net in $found} continue
    lappend found $net
    set source [driver_of $net]
    if {$source ne "NULL" && [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
      lappend nets [[[$source getInst] findITerm A] getNet]
    }
  }
  return $found
}

# Each tap takes the nearest branch with at most seven loads, since the kit's limit of eight loads holds on every
# net, clock nets too.
proc tap {what branches point} {
  if {[llength $branches] == 0} {
    fatal "$what: no nets found"
  }
  set best ""
  foreach net $branches {
    if {[loads_of $net] > 7} continue
    set d [net_distance $net $point]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $net $d]
    }
  }
  if {$best eq ""} {
    puts "tap $what: no branch with room among [llength $branches]"
    return ""
  }
  lassign $best net d
  puts [format "tap %-14s %-36s %d loads, %.1f um from the spare" $what [$net getName] [loads_of $net] [microns $d]]
  return $best
}

set frame_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_uplink_serializer\.frame\\\[\d+\\\]_reg$} [$inst getName]]} {
    lappend frame_registers $inst
  }
}
if {[llength $frame_registers] != 256} {
  fatal "found [llength $frame_registers] frame register bits, not 256"
}
set clock_leaves [lsort -unique [lmap inst $frame_registers { net_of $inst CLK }]]
set reset_branches [branches_up [lsort -unique [lmap inst $frame_registers { net_of $inst RESET_B }]]]
set hold_branches [branches_down [net_of [inst_of frame_hold_reg] Q]]
set bit_branches [branches_down [net_of [inst_of "u_uplink_serializer.bit_index\\\[0\\\]_reg"] Q]]

# held goes to the lane group nearest frame_hold_reg, and takes the flop nearer a frame clock leaf. Each lane group with a
# reachable mux2 makes its own pattern (bit_index[0] while held is high).
set held_group ""
set source [centre_of [inst_of frame_hold_reg]]
foreach group [lsort [dict keys $members]] {
  set d [distance [group_centre $group] $source]
  if {$held_group eq "" || $d < [lindex $held_group 1]} {
    set held_group [list $group $d]
  }
}
set held_group [lindex $held_group 0]
set best ""
foreach cell [free_cells $held_group {flop_0 flop_1} held] {
  set flop [spare $held_group $cell]
  set d [net_distance [lindex [lsort -integer -index 1 [lmap net $clock_leaves {
    list $net [net_distance $net [centre_of $flop]] }]] 0 0] [centre_of $flop]]
  if {$best eq "" || $d < [lindex $best 1]} {
    set best [list $flop $d]
  }
}
set held [lindex $best 0]

# connections
set changed {}
set used {}
set cuts {}
proc attach {cell pin net} {
  global changed cuts
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} {
    fatal "[$cell getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set fixed [list $cell [$cell isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    dict set changed [$old getName] $old
    lappend fixed $old [$old isDoNotTouch]
  }
  foreach {object flag} $fixed {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    if {[regexp {^spare_g\d+_(high|low)_\d+$} [$old getName]]} {
      set box [$iterm getBBox]
      dict lappend cuts [$old getName] [list Metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    $iterm disconnect
  }
  if {[regexp {^spare_g\d+_(high|low)_\d+$} [$net getName]]} {
    fatal "[$cell getName]/$pin would join the tie net [$net getName]"
  }
  $iterm connect $net
  foreach {object flag} $fixed {
    $object setDoNotTouch $flag
  }
  dict set changed [$net getName] $net
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fatal "cannot create net $name"
  }
  return $net
}
proc use {cell function {tied ""}} {
  global used
  lappend used [concat [list [$cell getName]] $function [expr {$tied eq "" ? "" : "tied=[join $tied ,]"}]]
}

# an inv, a nand2 or o21ai with every input joined, or the a21oi with A2 and B1 joined and A1 on its low tie;
# returns the inputs left on their tie
proc invert {cell input output} {
  lassign [inverter_pins $cell] inputs tied
  foreach pin $inputs {
    attach $cell $pin $input
  }
  attach $cell Y $output
  return $tied
}

# the nearest group's free spare buf_4 to a point, one that no other role has taken
set taken_buffers {}
proc spare_buffer {point} {
  global groups taken_buffers
  set best ""
  dict for {group cells} $groups {
    if {[llength [free_cells $group buf_0 buffer]] == 0} continue
    set buffer [dict get $cells buf_0]
    if {[$buffer getName] in $taken_buffers || [[$buffer findITerm X] getNet] ne "NULL"} continue
    set d [distance [centre_of $buffer] $point]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $buffer $d]
    }
  }
  if {$best eq ""} {
    fatal "no free spare buf_4"
  }
  lappend taken_buffers [[lindex $best 0] getName]
  return [lindex $best 0]
}

set held_net [new_net eco2_held]
# held's clock: the nearest frame clock leaf (a net that drives frame register clock pins) with room within
# 100 um, or else a spare buf_4 hung one level up, on the net that drives the nearest leaf's buffer, to drive
# held alone; so held's clock arrives as its leaf-mates' do. A development build that tapped the nearest net of
# the frame clock with room, whatever its level, clocked held 0.113 ns before every other clk_core sink, and
# clk_core's skew rose from 0.629 to 0.742 ns against 0.7.
set found [tap clock $clock_leaves [centre_of $held]]
if {$found ne "" && [lindex $found 1] <= [dbu 100]} {
  attach $held CLK [lindex $found 0]
} else {
  set leaf [lindex [lsort -integer -index 1 [lmap net $clock_leaves { list $net [net_distance $net [centre_of $held]] }]] 0 0]
  set leaf_driver [driver_of $leaf]
  if {$leaf_driver eq "NULL" || ![string match sg13g2_buf_* [[[$leaf_driver getInst] getMaster] getName]]} {
    fatal "frame clock leaf [$leaf getName] has no buffer as its driver"
  }
  set parent [[[$leaf_driver getInst] findITerm A] getNet]
  if {[loads_of $parent] > 7} {
    fatal "[$parent getName], one level above [$leaf getName], has [loads_of $parent] loads"
  }
  set driver_point [centre_of [$leaf_driver getInst]]
  set buffer [spare_buffer [list [expr {([lindex $driver_point 0] + [lindex [centre_of $held] 0]) / 2}] \
    [expr {([lindex $driver_point 1] + [lindex [centre_of $held] 1]) / 2}]]]
  set held_clock [new_net eco2_held_clock]
  attach $buffer A $parent
  attach $buffer X $held_clock
  attach $held CLK $held_clock
  use $buffer "held's clock buffer, on [$parent getName] beside [[$leaf_driver getInst] getName]"
  puts [format "clock: no leaf with room within 100 um; %s on %s (%d loads), beside %s" [$buffer getName] \
    [$parent getName] [loads_of $parent] [[$leaf_driver getInst] getName]]
}
set found [tap reset $reset_branches [centre_of $held]]
if {$found eq ""} {
  fatal "reset: no branch with room"
}
attach $held RESET_B [lindex $found 0]
# frame_hold drives eight loads with no branch of room, so the nearest free spare buf_4 takes the place of the
# frame_hold load nearest it and drives that load and held
set found [tap frame_hold $hold_branches [centre_of $held]]
if {$found eq ""} {
  set buffer [spare_buffer [centre_of $held]]
  set source [net_of [inst_of frame_hold_reg] Q]
  set best ""
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE CLK}} continue
    set d [distance [centre_of [$iterm getInst]] [centre_of $buffer]]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $iterm $d]
    }
  }
  set moved [lindex $best 0]
  set branch [new_net eco2_frame_hold]
  $moved disconnect
  $moved connect $branch
  dict set changed eco2_frame_hold $branch
  attach $buffer A $source
  attach $buffer X $branch
  use $buffer "frame_hold buffer, drives held and [[$moved getInst] getName]/[[$moved getMTerm] getName]"
  puts "frame_hold: no branch with room; [$buffer getName] drives [[$moved getInst] getName]/[[$moved getMTerm] getName] and held"
  attach $held D $branch
} else {
  attach $held D [lindex $found 0]
}
use $held "held, the frame hold on the frame register's clock and reset"
# held's Q reaches the ORs through the group's spare delay cell. Its frame clock leaf arrives about 2.3 ns before
# the output registers' up_clk at the slow corner, which release 2.1 covers on the frame data with the crossing's
# hold delay cells, while the held term's path to them is short: without the delay cell a development build
# missed hold in func by 0.229 ns at slow, 0.192 at typical and 0.148 at fast (lane 7, the inverted pattern of
# g48 one NAND2 from its o21ai), and its held paths kept 4.5 ns or more of setup at slow.
set delay [lindex [free_cells $held_group {delay_0 delay_1} delay] 0]
if {$delay eq ""} {
  fatal "g$held_group: no spare delay cell for held"
}
set delay [spare $held_group $delay]
set held_q [new_net eco2_held_q]
attach $held Q $held_q
attach $delay A $held_q
attach $delay X $held_net
use $delay "held's hold delay, drives held to the patterns"

set patterns {}
foreach group [lsort [dict keys $members]] {
  if {[lindex [group_plan $group] 0] eq ""} continue
  set and [spare $group mux2_0]
  set pattern [new_net eco2_pattern_g$group]
  set found [tap bit_index0 $bit_branches [group_centre $group]]
  if {$found eq ""} {
    fatal "bit_index\[0\]: no branch with room"
  }
  attach $and S $held_net
  attach $and A1 [lindex $found 0]
  attach $and X $pattern
  use $and "pattern of g$group, held AND bit_index\[0\] (A0 stays on its low tie)" A0
  dict set patterns $group $pattern
}
if {[dict size $patterns] == 0} {
  fatal "no lane group has a mux2 with access for the pattern"
}
# cells that the ORs and patterns take, so that an inverted pattern takes none of them
set taken {}
dict for {lane info} $lanes {
  lassign [lindex [group_plan [dict get $info group]] 1 [dict get $info slot]] form first second
  dict set taken [[dict get $groups [dict get $info group] $first] getName] 1
  dict set taken [[dict get $groups [dict get $info group] $second] getName] 1
}
dict for {group net} $patterns {
  dict set taken [[dict get $groups $group mux2_0] getName] 1
}
dict set taken [$held getName] 1
# the inverted pattern of a group with ORs of the NAND form: a NAND2 of held and bit_index[0] in the nearest group
# with one free and reachable
set inverted {}
proc inverted_pattern {group} {
  global inverted groups taken bit_branches held_net
  if {[dict exists $inverted $group]} {
    return [dict get $inverted $group]
  }
  set best ""
  dict for {other cells} $groups {
    foreach kind [free_cells $other {nand2_0 nand2_1 o21ai_0} nand] {
      set cell [dict get $cells $kind]
      if {[dict exists $taken [$cell getName]]} continue
      set d [distance [group_centre $other] [group_centre $group]]
      if {$best eq "" || $d < [lindex $best 1]} {
        set best [list $cell $d $other]
      }
    }
  }
  if {$best eq ""} {
    fatal "g$group: no free NAND2 for the inverted pattern"
  }
  lassign $best cell d other
  dict set taken [$cell getName] 1
  set net [new_net eco2_inverted_g$group]
  set found [tap bit_index0 $bit_branches [centre_of $cell]]
  if {$found eq ""} {
    fatal "bit_index\[0\]: no branch with room"
  }
  lassign [nand_pins $cell] firsts b
  foreach pin $firsts {
    attach $cell $pin $held_net
  }
  attach $cell $b [lindex $found 0]
  attach $cell Y $net
  use $cell "inverted pattern of g$group, held NAND bit_index\[0\]"
  puts "g$group takes the inverted pattern from [$cell getName] in g$other, [format %.1f [microns $d]] um away"
  dict set inverted $group $net
  return $net
}

dict for {group list} $members {
  set slots [lindex [group_plan $group] 1]
  if {[dict exists $patterns $group]} {
    set pattern [dict get $patterns $group]
  } else {
    set nearest ""
    dict for {other net} $patterns {
      set d [distance [group_centre $group] [group_centre $other]]
      if {$nearest eq "" || $d < [lindex $nearest 1]} {
        set nearest [list $net $d]
      }
    }
    set pattern [lindex $nearest 0]
    puts "g$group takes the pattern [$pattern getName]"
  }

  foreach lane $list {
    set sink [dict get $lanes $lane sink]
    set data [dict get $lanes $lane net]
    set output [new_net eco2_lane${lane}_or]
    $sink disconnect
    $sink connect $output
    dict set changed [$data getName] $data
    lassign [lindex $slots [dict get $lanes $lane slot]] form first second
    set first [spare $group $first]
    set second [spare $group $second]
    set middle [new_net eco2_lane${lane}_[expr {$form eq "nor" ? "nor" : "inverted"}]]
    if {$form eq "nor"} {
      if {[string match *a21oi* [$first getName]]} {
        attach $first B1 $data
        attach $first A1 $pattern
        attach $first A2 $pattern
        use $first "lane $lane OR, a21oi with A1 and A2 joined as NOR2"
      } else {
        attach $first A $data
        attach $first B $pattern
        use $first "lane $lane OR, NOR2"
      }
      attach $first Y $middle
      use $second "lane $lane OR, inverter" [invert $second $middle $output]
    } else {
      use $first "lane $lane OR, inverter of the data" [invert $first $data $middle]
      lassign [nand_pins $second] firsts b
      foreach pin $firsts {
        attach $second $pin $middle
      }
      attach $second $b [inverted_pattern $group]
      attach $second Y $output
      use $second "lane $lane OR, NAND2 of the inverted data and the inverted pattern"
    }
    dict set changed [$output getName] $output
    dict set lanes $lane output $output
    puts "lane $lane: $form form, [$first getName] and [$second getName], [$data getName] -> [$output getName] -> [[$sink getInst] getName]/[[$sink getMTerm] getName]"
  }
}

# loads of every changed net
set overloaded {}
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  puts [format "net %-40s %d loads" $name [loads_of $net]]
  if {[loads_of $net] > 8} {
    lappend overloaded $name
  }
}
if {[llength $overloaded] > 0} {
  fatal "over eight loads: $overloaded"
}

# Timing room (DR-33): the change may take from each lane no more than its room. The need is the drop of the
# lane's estimated slack, which the estimate of both states shares.
# The lane furthest short of room takes its group's spare buf_4 as the driver of the wire from its OR to its
# register, while a short lane's group has its buffer free: a spare of one drive strength spent 0.76 ns and a
# 0.82 ns slew on lane 5's 450 um from g49 to its register.
set after [lane_setup]
while 1 {
  set worst ""
  for {set lane 0} {$lane < 8} {incr lane} {
    set shortfall [expr {[lindex $before $lane 0] - [lindex $after $lane 0] - [dict get $room $lane]}]
    set group [dict get $lanes $lane group]
    if {$shortfall <= 0 || [llength [free_cells $group buf_0 buffer]] == 0} continue
    if {[[[dict get $groups $group buf_0] findITerm X] getNet] ne "NULL"} continue
    if {$worst eq "" || $shortfall > [lindex $worst 1]} {
      set worst [list $lane $shortfall]
    }
  }
  if {$worst eq ""} break
  set lane [lindex $worst 0]
  set buffer [dict get $groups [dict get $lanes $lane group] buf_0]
  set sink [dict get $lanes $lane sink]
  set drive [new_net eco2_lane${lane}_drive]
  $sink disconnect
  $sink connect $drive
  attach $buffer A [dict get $lanes $lane output]
  attach $buffer X $drive
  use $buffer "lane $lane OR, buffer driving the wire to [[$sink getInst] getName]"
  puts "lane $lane: [$buffer getName] drives [[$sink getInst] getName]/[[$sink getMTerm] getName], [format %.3f [lindex $worst 1]] ns short before"
  set after [lane_setup]
}

set short_lanes {}
puts "lane  before ns  after ns  need ns  room ns  worst start after"
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [lindex $before $lane] slack_before
  lassign [lindex $after $lane] slack_after start
  set need [expr {$slack_before - $slack_after}]
  puts [format "%4d  %+9.3f  %+8.3f  %+7.3f  %+7.3f  %s" $lane $slack_before $slack_after $need \
    [dict get $room $lane] $start]
  if {$need > [dict get $room $lane]} {
    lappend short_lanes $lane
  }
}
foreach lane $short_lanes {
  report_checks -to [get_pins "u_uplink_serializer.up_data\\\[$lane\\\]_reg/D"] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
}
if {[llength $short_lanes] > 0} {
  fatal "lanes $short_lanes have less room than the OR and its wires need: the change needs a base-layer revision"
}

# Tie nets that lost pins keep the rest of their wires; every other changed net loses its wires, to be routed
# again with every other wire held.
set routed {}
dict for {name net} $changed {
  if {[dict exists $cuts $name]} {
    set removed [prune_wire $net [dict get $cuts $name]]
    puts "net $name keeps its wires but $removed paths to [llength [dict get $cuts $name]] cut pins"
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed $name
}

# every wired spare pin again, now that the ties have lost their wires on the cut pins; a pin without access is
# named for the next attempt, which leaves it out in every role that wires it
set metal2_grid [metal2_grid]
set unreachable {}
foreach entry $used {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $routed} continue
    if {![pin_reachable $iterm]} {
      puts "no access after the change: [$inst getName]/[[$iterm getMTerm] getName]"
      dict set unreachable [$inst getName]/[[$iterm getMTerm] getName] 1
    }
  }
}
if {[dict size $unreachable] > 0} {
  set file [open $eco_dir/eco2_blocked.txt w]
  puts $file [join [lsort [dict keys $unreachable]] \n]
  close $file
  fatal "spares without access among the held wires: [lsort [dict keys $unreachable]]"
}

set file [open $eco_dir/eco2_spares.txt w]
puts $file [join $used \n]
close $file
set file [open $eco_dir/eco2_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
set file [open $eco_dir/eco2_routed.txt w]
puts $file [join [lsort $routed] \n]
close $file
puts "[llength $used] spares used, [dict size $changed] nets changed"
save_stage $eco_dir/5_eco2_change.odb
write_def $eco_dir/5_eco2_change.def
