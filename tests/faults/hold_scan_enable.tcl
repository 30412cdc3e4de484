# deliberate fault for the self-test: the first flop of chain 1 has its scan enable tied low, so it never shifts
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set queue [list [[[$block findInst u_pad_scan_in_1] findITerm p2c] getNet]]
set first ""
while {$first eq "" && [llength $queue] > 0} {
  set queue [lassign $queue net]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set first $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm X] getNet]
    }
  }
}
if {$first ne ""} {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] fault_scan_enable_tie]
  $tie setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block fault_scan_enable]
  [$tie findITerm L_LO] connect $net
  [$first findITerm SCE] disconnect
  [$first findITerm SCE] connect $net
  puts "tying the scan enable of [$first getName] low"
}
write_db $::env(BAD_DB)
