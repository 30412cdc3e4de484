# deliberate fault for the self-test: the floorplan loses its SRAMs, so the starting utilization falls far below 52%
read_db $::env(GOOD_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    puts "removing [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
write_db $::env(BAD_DB)
