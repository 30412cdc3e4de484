read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set per_micron [expr {double([$block getDbUnitsPerMicron])}]

# group centres, the centroid of the cell boxes
set area [dict create]
set sum_x [dict create]
set sum_y [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d\d)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  set cell_area [expr {double([$box getDX]) * [$box getDY]}]
  dict set area $group [expr {([dict exists $area $group] ? [dict get $area $group] : 0.0) + $cell_area}]
  dict set sum_x $group [expr {([dict exists $sum_x $group] ? [dict get $sum_x $group] : 0.0) + \
    $cell_area * ([$box xMin] + [$box xMax]) / 2.0}]
  dict set sum_y $group [expr {([dict exists $sum_y $group] ? [dict get $sum_y $group] : 0.0) + \
    $cell_area * ([$box yMin] + [$box yMax]) / 2.0}]
}
if {[dict size $area] < 2} {
  puts "cannot plant: [dict size $area] spare groups"
  exit 1
}
set centres {}
dict for {group total} $area {
  lappend centres [expr {[dict get $sum_x $group] / $total / $per_micron}] \
    [expr {[dict get $sum_y $group] / $total / $per_micron}] $group
}

# without its nearest group, a cell is as far as the second nearest
set loss [dict create]
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x / $per_micron}]
  set y [expr {$y / $per_micron}]
  set first Inf
  set second Inf
  set nearest ""
  foreach {centre_x centre_y group} $centres {
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $first} {
      set second $first
      set first $distance
      set nearest $group
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  if {![dict exists $loss $nearest] || $second > [lindex [dict get $loss $nearest] 0]} {
    dict set loss $nearest [list $second [string map {\\ ""} [$inst getName]]]
  }
}
set worst {0.0 "" ""}
dict for {group entry} $loss {
  if {[lindex $entry 0] > [lindex $worst 0]} {
    set worst [list {*}$entry $group]
  }
}
lassign $worst distance cell group
if {$distance <= 200.0} {
  puts [format "cannot plant: no group's loss leaves a cell over 200 um from the others (at most %.1f um)" $distance]
  exit 1
}

foreach net [$block getNets] {
  if {[string match spare_g${group}_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_g${group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_g${group}_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts [format "removing spare group g%s, which leaves %s %.1f um from the other groups" $group $cell $distance]
write_db $::env(BAD_DB)
