# A stage database streamed to GDS with the cells' layouts, as the finish stage streams the final one, without the
# seal ring and the metal fill: STAGE_DB=ODB STAGE_GDS=GDS openroad -no_init -exit scripts/stream_stage.tcl
source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

foreach name {STAGE_DB STAGE_GDS} {
  if {![info exists ::env($name)]} {
    fatal "$name is not set"
  }
}
if {![file exists $::env(STAGE_DB)]} {
  fatal "no database at $::env(STAGE_DB)"
}
load_stage $::env(STAGE_DB)
set def [file rootname $::env(STAGE_GDS)].def
write_def $def
set klayout_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set ::env(KLAYOUT_PATH) $klayout_dir
set ::env(PDK) ihp-sg13g2
exec klayout -zz -r flow/lib/stream_gds.py -rd tech=$platform/sg13g2.lyt -rd layer_map=$platform/sg13g2.map \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs]] -rd gds_files=[join $cell_gds] -rd def_file=$def \
  -rd top=$design -rd allow_empty=$gds_allow_empty -rd output=$::env(STAGE_GDS) >@ stdout 2>@ stderr
