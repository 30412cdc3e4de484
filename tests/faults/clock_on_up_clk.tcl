# deliberate fault for the self-test: a spare flop's clock leaves its tie net for up_clk, which has no domain
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set mux [$block findInst u_up_clk_mux.u_cell]
set flop [$block findInst spare_g00_flop_0]
if {$mux eq "NULL" || $flop eq "NULL"} {
  puts "cannot plant: no u_up_clk_mux.u_cell or spare_g00_flop_0"
  exit 1
}
set up_clock [[$mux findITerm X] getNet]
set clock [$flop findITerm CLK]
set tie [$clock getNet]
if {$up_clock eq "NULL" || $tie eq "NULL"} {
  puts "cannot plant: up_clk or the spare flop's clock is open"
  exit 1
}
$tie setDoNotTouch 0
$clock disconnect
$clock connect $up_clock
$tie setDoNotTouch 1
puts "clocking spare_g00_flop_0 from [$up_clock getName] instead of [$tie getName]"
write_db $::env(BAD_DB)
