# deliberate fault for the self-test: a spare flop's clock leaves its tie net for frame_hold, a net with no clock
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set register [$block findInst frame_hold_reg]
set flop [$block findInst spare_g00_flop_0]
if {$register eq "NULL" || $flop eq "NULL"} {
  puts "cannot plant: no frame_hold_reg or spare_g00_flop_0"
  exit 1
}
set data [[$register findITerm Q] getNet]
set clock [$flop findITerm CLK]
set tie [$clock getNet]
if {$data eq "NULL" || $tie eq "NULL"} {
  puts "cannot plant: frame_hold or the spare flop's clock is open"
  exit 1
}
$tie setDoNotTouch 0
$clock disconnect
$clock connect $data
$tie setDoNotTouch 1
puts "clocking spare_g00_flop_0 from [$data getName] instead of [$tie getName]"
write_db $::env(BAD_DB)
