# a metal-only change for the self-tests, its used-spare list written to USED_LIST
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    puts "cannot plant: [$inst getName]/$pin is open"
    exit 1
  }
  return $net
}

# pins of dont_touch cells and nets move only with the flag lifted
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set objects [list $inst $net]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  set flags [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $objects flag $flags {
    $object setDoNotTouch $flag
  }
}

set register [$block findInst frame_hold_reg]
if {$register eq "NULL"} {
  puts "cannot plant: no frame_hold_reg"
  exit 1
}
lassign [$register getLocation] x y
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d\d)_flop_0$} [$inst getName] -> group]} continue
  lassign [$inst getLocation] spare_x spare_y
  set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
  if {$best eq "" || $distance < [lindex $best 1]} {
    set best [list $group $distance]
  }
}
if {$best eq ""} {
  puts "cannot plant: no spare flops"
  exit 1
}

# The nearest group's flop copies frame_hold on the register's clock and reset, its mux2 passes frame_hold while
# the copy is high, with A0 left on its tie, and its buf_4 takes over one load of frame_hold.
set group [lindex $best 0]
set flop [$block findInst spare_g${group}_flop_0]
set mux [$block findInst spare_g${group}_mux2_0]
set buffer [$block findInst spare_g${group}_buf_0]

set hold [net_of $register Q]
set load ""
foreach iterm [$hold getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ni {SCD SCE CLK}} {
    set load $iterm
    break
  }
}
if {$load eq ""} {
  puts "cannot plant: frame_hold has no data load"
  exit 1
}
set copy [odb::dbNet_create $block wired_hold_copy]
set selected [odb::dbNet_create $block wired_hold_selected]
set branch [odb::dbNet_create $block wired_hold_branch]

attach $flop CLK [net_of $register CLK]
attach $flop RESET_B [net_of $register RESET_B]
attach $flop D $hold
attach $flop Q $copy
attach $mux S $copy
attach $mux A1 $hold
attach $mux X $selected
attach $buffer A $selected
attach $buffer X $branch
set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
attach [$load getInst] [[$load getMTerm] getName] $branch

set file [open $::env(USED_LIST) w]
puts $file "spare_g${group}_flop_0 copy of frame_hold on its clock and reset"
puts $file "spare_g${group}_mux2_0 frame_hold when the copy is high tied=A0"
puts $file "spare_g${group}_buf_0 drives $load_name"
close $file
puts "wiring spare_g${group}_flop_0 on [[net_of $register CLK] getName], spare_g${group}_mux2_0 and spare_g${group}_buf_0 to $load_name"
write_db $::env(BAD_DB)
