# Antenna repair on a block with dont_touch nets. The reset trees and the spares' tie nets are dont_touch, so that
# no timing repair rebuilds them, and repair_antennas stops (ODB-0373) when it would put a diode on one of them.
# A diode adds no logic and no driver, so the flag is taken off every dont_touch net for the repair alone and put
# back afterwards; the nets that received a diode are listed.
proc repair_antennas_keeping_nets {args} {
  set block [ord::get_db_block]
  set kept {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept $net
      $net setDoNotTouch 0
    }
  }
  set before [dict create]
  foreach net $kept {
    dict set before [$net getName] [llength [$net getITerms]]
  }
  set status [catch {repair_antennas {*}$args} message options]
  foreach net $kept {
    $net setDoNotTouch 1
  }
  if {$status} {
    return -options $options $message
  }
  set widened {}
  foreach net $kept {
    if {[llength [$net getITerms]] != [dict get $before [$net getName]]} {
      lappend widened [$net getName]
    }
  }
  puts "antenna repair: [llength $kept] dont_touch nets released and kept again, diodes on [llength $widened]:\
    [join [lrange $widened 0 19] { }][expr {[llength $widened] > 20 ? " ..." : ""}]"
}
