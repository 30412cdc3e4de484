source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

load_stage $build_dir/5_sck.odb
set block [ord::get_db_block]

# fill cells
# Only plain fill cells: the kit's decap cells break M1.b.
filler_placement $fill_cells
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

# layout
set klayout_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set ::env(KLAYOUT_PATH) $klayout_dir
set ::env(PDK) ihp-sg13g2
exec klayout -zz -r flow/lib/stream_gds.py -rd tech=$platform/sg13g2.lyt -rd layer_map=$platform/sg13g2.map \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs]] -rd gds_files=[join $cell_gds] -rd def_file=$build_dir/6_final.def \
  -rd top=$design -rd allow_empty=$gds_allow_empty -rd output=$build_dir/6_1_stream.gds >@ stdout 2>@ stderr

# seal ring around the die
set die [$block getDieArea]
exec klayout -n sg13g2 -zz -r $klayout_dir/tech/scripts/sealring.py -rd width=[microns [$die dx]] \
  -rd height=[microns [$die dy]] -rd input=$build_dir/6_1_stream.gds -rd output=$build_dir/6_2_seal.gds >@ stdout 2>@ stderr

source flow/kasos_efc/fill.tcl
