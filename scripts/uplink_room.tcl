source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

# Setup and hold slack at the D pin of each uplink output register, and at the net that a change in front of the
# register's hold delay cells would split: the room that such a change has on each lane.
set mode $::env(MODE)
set corner $::env(CORNER)
load_stage $::env(DATABASE) $corner
read_mode_constraints $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]
puts $out "lane\tsetup\thold\tsetup_start\thold_start"
for {set lane 0} {$lane < 8} {incr lane} {
  set pin [get_pins "u_uplink_serializer.up_data\\\[$lane\\\]_reg/D"]
  if {[llength $pin] != 1} {
    fatal "no D pin of up_data\[$lane\]_reg"
  }
  set row $lane
  set starts {}
  foreach side {max min} {
    set path [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
    if {[llength $path] == 0} {
      fatal "no $side path to up_data\[$lane\]_reg/D in $mode"
    }
    lappend row [format %.4f [get_property $path slack]]
    lappend starts [get_full_name [get_property $path startpoint]]
  }
  puts $out [join [concat $row $starts] \t]
}
close $out
puts "wrote $::env(OUTPUT)"

# Wires of the nets that a change in front of the hold delay cells would split, for a fill drawn as the change's
# own guard would draw it. Each lane's chain is followed back from D through its delay cells.
if {[info exists ::env(GUARD_OUTPUT)]} {
  set guard [open $::env(GUARD_OUTPUT) w]
  for {set lane 0} {$lane < 8} {incr lane} {
    set sink [[$block findInst "u_uplink_serializer.up_data\\\[$lane\\\]_reg"] findITerm D]
    while 1 {
      set net [$sink getNet]
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source $iterm
        }
      }
      if {$source eq ""} {
        fatal "up_data\[$lane\]: no driver before its D pin"
      }
      if {![string match sg13g2_dlygate* [[[$source getInst] getMaster] getName]]} break
      set sink [[$source getInst] findITerm A]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      fatal "[$net getName] has no wires"
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {![$shape isVia]} {
          puts $guard "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
    puts "lane $lane splits [$net getName]"
  }
  close $guard
}
