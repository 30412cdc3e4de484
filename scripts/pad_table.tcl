source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)

load_stage $build_dir/6_final.odb $corner
source $platform/setRC.tcl
read_mode_constraints $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final[expr {$corner eq "typ" ? "" : "_$corner"}].spef
set block [ord::get_db_block]
set file [open $output w]
puts $file [join [list timing $mode $corner $grade $build_dir/6_final.odb] \t]

# bond pads: centre, side, pad cell and net
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
foreach bond [instances_of bondpad_70x70] {
  set box [$bond getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set cell [$block findInst [regsub {^IO_BOND_} [$bond getName] ""]]
  set net [net_of $bond pad]
  if {$cell eq "NULL" || $net eq "NULL"} {
    fatal "bond pad [$bond getName] has no pad cell or no net"
  }
  set direction supply
  foreach bterm [$net getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      set direction [string tolower [$bterm getIoType]]
    }
  }
  puts $file [join [list pad [format %.1f $x] [format %.1f $y] $side [$cell getName] [[$cell getMaster] getName] \
    [$net getName] $direction] \t]
}

# worst setup and hold slack through each signal port
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    puts $file [join [list clock $name] \t]
    continue
  }
  set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths $through $port -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
      lappend slacks -
    } else {
      lappend slacks [format %.3f [get_property $path slack]]
    }
  }
  puts $file [join [list slack $name {*}$slacks] \t]
}

close $file
puts "wrote $output"
