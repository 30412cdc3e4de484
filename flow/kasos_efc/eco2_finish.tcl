source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

# Release 2.2 keeps release 2.1's cells, filler cells included, so its finish streams the routed ECO database
# and draws the fill again. Only the Metal1 to Metal5 fill changes: the seal ring, the top metal fill and the
# Activ fill come from unchanged shapes by the same scripts.
load_stage $build_dir/5_eco2_route.odb
set block [ord::get_db_block]
check_placement -verbose
global_connect
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  fatal "[llength $missing] supply pins without a net: [lrange $missing 0 9]"
}
report_design_area
save_stage $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# fill guard
# As in release 2.1 the fill keeps clear of every mode's clock nets and of the output pad nets, and here also of
# every changed net, so that the fill's load on the rerouted wires stays as small as on release 2.1's.
foreach mode {func shift capture} {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}
set guarded_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set guarded_nets [$net getName] $net
}
foreach inst [$block getInsts] {
  set pin [$inst findITerm c2p]
  if {$pin eq "NULL" || ![string match *IOPad*Out* [[$inst getMaster] getName]]} {
    continue
  }
  set waiting [list [$pin getNet]]
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $guarded_nets [$net getName]]} {
      continue
    }
    dict set guarded_nets [$net getName] $net
    foreach driver [$net getITerms] {
      set master [[[$driver getInst] getMaster] getName]
      if {[$driver isOutputSignal] && [regexp {_(buf|inv|dlygate)} $master]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal]} {
            lappend waiting [$input getNet]
          }
        }
      }
    }
  }
}
set input [open $build_dir/eco2_nets.txt]
foreach name [split [string trim [read $input]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fatal "no changed net $name"
  }
  dict set guarded_nets $name $net
}
close $input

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
        puts $guard "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  incr guarded
}
close $guard
puts "fill guard around $guarded nets, [dict size $guarded_nets] found"

# layout, by release 2.1's scripts
set klayout_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set ::env(KLAYOUT_PATH) $klayout_dir
set ::env(PDK) ihp-sg13g2
exec klayout -zz -r flow/lib/stream_gds.py -rd tech=$platform/sg13g2.lyt -rd layer_map=$platform/sg13g2.map \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs]] -rd gds_files=[join $cell_gds] -rd def_file=$build_dir/6_final.def \
  -rd top=$design -rd allow_empty=$gds_allow_empty -rd output=$build_dir/6_1_stream.gds >@ stdout 2>@ stderr
set die [$block getDieArea]
exec klayout -n sg13g2 -zz -r $klayout_dir/tech/scripts/sealring.py -rd width=[microns [$die dx]] \
  -rd height=[microns [$die dy]] -rd input=$build_dir/6_1_stream.gds -rd output=$build_dir/6_2_seal.gds >@ stdout 2>@ stderr
exec klayout -n sg13g2 -zz -r $klayout_dir/tech/scripts/filler.py -rd output_file=$build_dir/6_3_top_fill.gds \
  -rd no_activ -rd no_metal $build_dir/6_2_seal.gds >@ stdout 2>@ stderr
exec klayout -zz -r flow/lib/fill_metal.py -rd input=$build_dir/6_3_top_fill.gds -rd output=$build_dir/6_4_metal_fill.gds \
  -rd threads=$threads -rd guard=$build_dir/6_fill_guard.txt >@ stdout 2>@ stderr
exec klayout -zz -r flow/lib/fill_active.py -rd input=$build_dir/6_4_metal_fill.gds -rd def_file=$build_dir/6_final.def \
  -rd top=$design -rd output=$build_dir/6_final.gds >@ stdout 2>@ stderr
puts "wrote $build_dir/6_final.gds"
