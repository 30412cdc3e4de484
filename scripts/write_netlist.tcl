source flow/kasos_efc/setup.tcl
source scripts/stage_database.tcl

# Fill, bond pads and antenna diodes carry no function and some have no model, so they stay out.
set physical_only {bondpad_70x70 sg13g2_antennanp sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
  sg13g2_decap_4 sg13g2_decap_8 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000
  sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000}

try {
  set stage [newest_stage $::env(OLDEST_STAGE)]
  read_db $build_dir/$stage.odb
  write_verilog -remove_cells $physical_only $::env(NETLIST)
  puts "database $build_dir/$stage.odb ([stage_remark $stage]), written to $::env(NETLIST)"
  puts "stage $stage"
} on error {message} {
  puts "cannot write the netlist: $message"
  exit 1
}
