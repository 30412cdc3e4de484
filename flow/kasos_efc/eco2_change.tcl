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
  global groups
  set inst [dict get $groups $group $cell]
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

# OR forms of a group, fastest first: a NOR2 and an inverter twice, and the a21oi with its AND inputs joined on
# the pattern (a NOR2 whose data input is B1) ahead of a NAND2 with its inputs joined (an inverter). No form takes a tie, because a tie net that gains a
# pin must be routed again among the held wires, where the pins of the unused spares beside it left the router
# stuck, while a tie net that only loses pins keeps its wires. The mux2, which makes an OR without a tie only with
# the data on its select (0.87 ns more on lane 5 at the slow corner), makes the group's pattern.
set forms {
  nor_inverter_0 {nor2_0 inv_0}
  nor_inverter_1 {nor2_1 inv_1}
  a21oi_nand {a21oi_0 nand2_0}
}

# Lane to group, by trial: each lane is wired through the NOR2 and inverter of each of the six groups nearest its
# first delay cell in turn, and its estimated capture slack at the slow corner read. A spare of one drive
# strength that drives a long wire to the register costs far more than the wire's length suggests (lane 5 through
# g49, 450 um from its register, lost 0.95 ns in the estimate against 0.26 to 0.31 for the lanes near their
# groups). The lane with the least margin (room less need) at its best group chooses first.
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
proc trial {lane group} {
  global lanes groups block
  set sink [dict get $lanes $lane sink]
  set data [dict get $lanes $lane net]
  set nor [dict get $groups $group nor2_0]
  set inverter [dict get $groups $group inv_0]
  set ties [list [[$nor findITerm A] getNet] [[$inverter findITerm A] getNet]]
  set middle [odb::dbNet_create $block eco2_trial_middle]
  set output [odb::dbNet_create $block eco2_trial_output]
  reconnect $sink $output
  reconnect [$nor findITerm A] $data
  reconnect [$nor findITerm Y] $middle
  reconnect [$inverter findITerm A] $middle
  reconnect [$inverter findITerm Y] $output
  set slack [lane_slack $lane]
  reconnect [$inverter findITerm Y] ""
  reconnect [$nor findITerm Y] ""
  reconnect [$inverter findITerm A] [lindex $ties 1]
  reconnect [$nor findITerm A] [lindex $ties 0]
  reconnect $sink $data
  odb::dbNet_destroy $middle
  odb::dbNet_destroy $output
  return $slack
}

# estimated lane slack before the change
set before [lane_setup]
set needs {}
puts "lane  group  distance um  need ns  margin ns"
dict for {lane info} $lanes {
  set base [lane_slack $lane]
  set nearest [lsort -integer -index 1 [lmap group [dict keys $groups] {
    list $group [distance [group_centre $group] [dict get $info target]] }]]
  foreach entry [lrange $nearest 0 5] {
    lassign $entry group d
    set need [expr {$base - [trial $lane $group]}]
    dict set needs $lane $group $need
    puts [format "%4d  g%s   %11.1f  %+7.3f  %+9.3f" $lane $group [microns $d] $need [expr {[dict get $room $lane] - $need}]]
  }
}
if {[lane_setup] ne $before} {
  fatal "the trials left the netlist changed"
}

set members {}
set waiting [dict keys $lanes]
while {[llength $waiting] > 0} {
  set pick ""
  foreach lane $waiting {
    set best ""
    dict for {group need} [dict get $needs $lane] {
      if {[dict exists $members $group] && [llength [dict get $members $group]] >= [dict size $forms]} continue
      set margin [expr {[dict get $room $lane] - $need}]
      if {$best eq "" || $margin > [lindex $best 1]} {
        set best [list $group $margin]
      }
    }
    if {$best eq ""} {
      fatal "lane $lane: no group with a free form among its six nearest"
    }
    if {$pick eq "" || [lindex $best 1] < [lindex $pick 2]} {
      set pick [list $lane {*}$best]
    }
  }
  lassign $pick lane group margin
  dict lappend members $group $lane
  dict set lanes $lane group $group
  set waiting [lsearch -all -inline -not $waiting $lane]
}

puts "lane  room ns  with release 2.1's fill ns  group  need ns"
dict for {lane info} $lanes {
  set group [dict get $info group]
  puts [format "%4d  %+7.3f  %+27.3f  g%s   %+7.3f" $lane [dict get $room $lane] [dict get $release_fill $lane] $group \
    [dict get $needs $lane $group]]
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
set clock_branches [branches_up [lsort -unique [lmap inst $frame_registers { net_of $inst CLK }]]]
set reset_branches [branches_up [lsort -unique [lmap inst $frame_registers { net_of $inst RESET_B }]]]
set hold_branches [branches_down [net_of [inst_of frame_hold_reg] Q]]
set bit_branches [branches_down [net_of [inst_of "u_uplink_serializer.bit_index\\\[0\\\]_reg"] Q]]

# held goes to the group with the most lanes and takes the flop nearer a frame clock branch with room. Each lane
# group makes its own pattern with its mux2 (bit_index[0] while held is high), so that no pattern net crosses
# the uplink.
set held_group ""
foreach group [lsort [dict keys $members]] {
  if {$held_group eq "" || [llength [dict get $members $group]] > [llength [dict get $members $held_group]]} {
    set held_group $group
  }
}
set best ""
foreach cell {flop_0 flop_1} {
  set flop [spare $held_group $cell]
  set d [lindex [tap clock $clock_branches [centre_of $flop]] 1]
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

set held_net [new_net eco2_held]
foreach {pin what branches} [list CLK clock $clock_branches RESET_B reset $reset_branches] {
  set found [tap $what $branches [centre_of $held]]
  if {$found eq ""} {
    fatal "$what: no branch with room"
  }
  attach $held $pin [lindex $found 0]
}
# frame_hold drives eight loads with no branch of room, so the group's spare buf_4 takes the place of the
# frame_hold load nearest it and drives that load and held
set found [tap frame_hold $hold_branches [centre_of $held]]
if {$found eq ""} {
  set buffer [spare $held_group buf_0]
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
attach $held Q $held_net
use $held "held, the frame hold on the frame register's clock and reset"

dict for {group list} $members {
  set and [spare $group mux2_0]
  set pattern [new_net eco2_pattern_g$group]
  attach $and S $held_net
  set found [tap bit_index0 $bit_branches [centre_of $and]]
  if {$found eq ""} {
    fatal "bit_index\[0\]: no branch with room"
  }
  attach $and A1 [lindex $found 0]
  attach $and X $pattern
  use $and "pattern of g$group, held AND bit_index\[0\] (A0 stays on its low tie)" A0

  set order [lsort -real -index 1 [lmap lane $list {
    list $lane [expr {[dict get $room $lane] - [dict get $needs $lane $group]}] }]]
  set free [dict keys $forms]
  foreach entry $order form [lrange $free 0 [expr {[llength $order] - 1}]] {
    set lane [lindex $entry 0]
    set sink [dict get $lanes $lane sink]
    set data [dict get $lanes $lane net]
    set output [new_net eco2_lane${lane}_or]
    $sink disconnect
    $sink connect $output
    dict set changed [$data getName] $data
    lassign [dict get $forms $form] first second
    set first [spare $group $first]
    set second [expr {$second eq "" ? "" : [spare $group $second]}]
    set function "lane $lane OR"
    switch $form {
      nor_inverter_0 - nor_inverter_1 {
        set middle [new_net eco2_lane${lane}_nor]
        attach $first A $data
        attach $first B $pattern
        attach $first Y $middle
        attach $second A $middle
        attach $second Y $output
        use $first "$function, NOR2"
        use $second "$function, inverter"
      }
      a21oi_nand {
        set middle [new_net eco2_lane${lane}_nor]
        attach $first B1 $data
        attach $first A1 $pattern
        attach $first A2 $pattern
        attach $first Y $middle
        attach $second A $middle
        attach $second B $middle
        attach $second Y $output
        use $first "$function, a21oi with A1 and A2 joined as NOR2"
        use $second "$function, NAND2 with its inputs joined as inverter"
      }
    }
    dict set changed [$output getName] $output
    puts "lane $lane: $form in g$group, [$data getName] -> [$output getName] -> [[$sink getInst] getName]/[[$sink getMTerm] getName]"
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
set after [lane_setup]
set blocked {}
puts "lane  before ns  after ns  need ns  room ns  worst start after"
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [lindex $before $lane] slack_before
  lassign [lindex $after $lane] slack_after start
  set need [expr {$slack_before - $slack_after}]
  puts [format "%4d  %+9.3f  %+8.3f  %+7.3f  %+7.3f  %s" $lane $slack_before $slack_after $need \
    [dict get $room $lane] $start]
  if {$need > [dict get $room $lane]} {
    lappend blocked $lane
  }
}
if {[llength $blocked] > 0} {
  fatal "lanes $blocked have less room than the OR and its wires need: the change needs a base-layer revision"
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
