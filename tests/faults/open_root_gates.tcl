# deliberate fault for the self-test: the core_data and rx_lane root gates are held open, as if always enabled
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] fault_gate_tie]
set net [odb::dbNet_create $block fault_gate_enable]
[$tie findITerm L_HI] connect $net
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_gate_core_data|gen_lane\[\d\]\.u_gate_rx_lane)\.u_cell$} $name]} {
    $tie setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    [$inst findITerm GATE] disconnect
    [$inst findITerm GATE] connect $net
    puts "holding $name open"
  }
}
$tie setPlacementStatus PLACED
write_db $::env(BAD_DB)
