# Sourced at the end of finish.tcl, and run on its own by scripts/fill_guard.sh once the fill bound has added nets
# to the guard.
if {![info exists block]} {
  source flow/kasos_efc/setup.tcl
  source flow/lib/flow.tcl
  load_stage $build_dir/6_final.odb
  set block [ord::get_db_block]
}

# clock network
# The fill keeps clear of the clock nets of every mode, because grounded fill beside a clock wire slows one branch
# of a tree more than the next and eats into hold. The three modes are read side by side so that the timer's clock
# network takes in all of them.
foreach mode {func shift capture} {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}
set guarded_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set guarded_nets [$net getName] $net
}

# output pad nets
# An output launched on the falling clock edge (spi_miso) has the least setup margin, and its long wire from the
# core to the pad takes much of the fill's load. Each output pad's core input is followed back through buffers,
# inverters and the up_clk mux to the cell that launches it. The forwarded clock's way from the divider is the far
# end's capture clock for up_data, and the fill on it cost the port's hold at the slow corner 0.064 ns (run r34).
# Fill two layers off still added 0.067 ns to the divider's output net, which also runs to the serializer's clock
# gate, and took up_data's hold at the slow corner to -0.003 ns (run r41), so these nets keep every layer clear.
set stacked_nets [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm c2p]
  if {$pin eq "NULL" || ![string match *IOPad*Out* [[$inst getMaster] getName]]} {
    continue
  }
  # a net that is guarded already as a clock net is followed all the same
  set waiting [list [$pin getNet]]
  set traced {}
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $traced [$net getName]]} {
      continue
    }
    dict set traced [$net getName] 1
    dict set guarded_nets [$net getName] $net
    dict set stacked_nets [$net getName] 1
    foreach driver [$net getITerms] {
      set master [[[$driver getInst] getMaster] getName]
      if {[$driver isOutputSignal] && [regexp {_(buf|inv|dlygate|mux2)} $master]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal]} {
            lappend waiting [$input getNet]
          }
        }
      }
    }
  }
}

# nets of the paths that fell below their bar with the fill (scripts/fill_guard.sh)
set guard_list $build_dir/6_fill_guard_nets.txt
set listed 0
if {[file exists $guard_list]} {
  set file [open $guard_list]
  foreach name [split [string trim [read $file]] "\n"] {
    # the timer names a net with plain brackets, the database with escaped ones
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      fatal "$guard_list names $name, which is not a net"
    }
    dict set guarded_nets $name $net
    incr listed
  }
  close $file
}
puts "$listed nets of the fill bound's paths in the guard"

# guard file
set guard [open $build_dir/6_fill_guard.txt w]
set guarded 0
foreach net [dict values $guarded_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        set line "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        if {[dict exists $stacked_nets [$net getName]]} {
          append line " stack"
        }
        puts $guard $line
      }
    }
  }
  incr guarded
}
close $guard
if {$guarded == 0} {
  fatal "no routed nets for the fill guard"
}
puts "fill guard around $guarded nets, [dict size $guarded_nets] found"

set klayout_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set ::env(KLAYOUT_PATH) $klayout_dir
set ::env(PDK) ihp-sg13g2
# fill
# The kit's script fills only TopMetal1 and TopMetal2. Its squares for Metal1 to Metal5 need free cells on a fixed
# grid, which the channels between the routes of the standard-cell area do not offer, and its Activ and GatPoly
# fill does not finish on a die of this size.
exec klayout -n sg13g2 -zz -r $klayout_dir/tech/scripts/filler.py -rd output_file=$build_dir/6_3_top_fill.gds \
  -rd no_activ -rd no_metal $build_dir/6_2_seal.gds >@ stdout 2>@ stderr
exec klayout -zz -r flow/lib/fill_metal.py -rd input=$build_dir/6_3_top_fill.gds -rd output=$build_dir/6_4_metal_fill.gds \
  -rd threads=$threads -rd guard=$build_dir/6_fill_guard.txt >@ stdout 2>@ stderr
exec klayout -zz -r flow/lib/fill_active.py -rd input=$build_dir/6_4_metal_fill.gds -rd def_file=$build_dir/6_final.def \
  -rd top=$design -rd output=$build_dir/6_final.gds >@ stdout 2>@ stderr
puts "wrote $build_dir/6_final.gds"
