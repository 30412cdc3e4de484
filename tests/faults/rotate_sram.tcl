# deliberate fault for the self-test: lane 3's SRAM is turned to MX, so its pins face away from the channel
read_db $::env(GOOD_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [string first {g_lane\[3\]} [$inst getName]] >= 0} {
    puts "turning [$inst getName] from [$inst getOrient] to MX"
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}
write_db $::env(BAD_DB)
