# deliberate fault for the self-test: chain 2's end drives its scan_out pad straight, past the AND with test_mode
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set gate [$block findInst scan_out_gate_2]
if {$gate ne "NULL"} {
  set chain_end [[$gate findITerm A] getNet]
  set pad_input [[$block findInst u_pad_scan_out_2] findITerm c2p]
  $pad_input disconnect
  $pad_input connect $chain_end
  puts "bypassing [$gate getName]: [$chain_end getName] drives u_pad_scan_out_2"
}
write_db $::env(BAD_DB)
