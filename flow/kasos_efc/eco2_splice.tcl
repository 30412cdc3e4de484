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
save_stage $eco_dir/5_eco2_route.odb
