# deliberate fault for the self-test: one routed net gets a short TopMetal1 segment
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] == 0} continue
  set box [[lindex [$net getITerms] 0] getBBox]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint [$box xMin] [$box yMin]
  $encoder addPoint [expr {[$box xMin] + 20000}] [$box yMin]
  $encoder end
  puts "raising [$net getName]: a TopMetal1 segment at [$box xMin] [$box yMin]"
  break
}
write_db $::env(BAD_DB)
