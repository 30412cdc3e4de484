# deliberate fault for the self-test: a soft reset joined to core_reset_n, an AND in front of the serializer's frame
# registers, which the reset tree must refuse
source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl
load_stage $::env(GOOD_DB)
set block [ord::get_db_block]
set core_reset [net_of [$block findInst u_reset_core.u_bypass] X]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] soft_reset_gate]
set soft_reset [odb::dbNet_create $block soft_reset_n]
[$gate findITerm A] connect $core_reset
[$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
[$gate findITerm X] connect $soft_reset
set moved 0
foreach iterm [$core_reset getITerms] {
  set name [[$iterm getInst] getName]
  if {[string match u_uplink_serializer.frame* $name] && [[$iterm getMTerm] getName] eq "RESET_B"} {
    $iterm disconnect
    $iterm connect $soft_reset
    incr moved
  }
}
puts "joining soft_reset_gate to core_reset_n in front of $moved frame registers"
source flow/kasos_efc/reset_tree.tcl
