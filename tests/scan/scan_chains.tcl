source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

# Each chain is followed from its scan_in pad through buffers and inverters to the next scan data pin, which
# must be the only one reached, until the scan_out pad, which the chain reaches through the AND with test_mode.
set passing {^sg13g2_(buf|inv|dlygate)}
set lockup_latch sg13g2_dllrq_1

proc next_stops {net} {
  global passing lockup_latch
  set queue [list [list $net 0]]
  set seen [dict create]
  set stops {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend stops [list $inst flop $inverted]
      } elseif {$master eq $lockup_latch && $pin eq "D"} {
        lappend stops [list $inst latch $inverted]
      } elseif {[string match u_pad_scan_out_* [$inst getName]] && $pin eq "c2p"} {
        lappend stops [list $inst end $inverted]
      } elseif {[regexp $passing $master] || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
        set flip [expr {$inverted ^ [string match sg13g2_inv* $master]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] $flip]
          }
        }
      }
    }
  }
  return $stops
}

try {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $design
  set block [ord::get_db_block]
  set table [open $::env(CHAIN_TABLE) w]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pad [$block findInst u_pad_scan_in_$chain]
    if {$pad eq "NULL"} {
      error "no scan_in pad of chain $chain"
    }
    set net [net_of $pad p2c]
    set flops 0
    set latches 0
    set inverted 0
    set first ""
    set last ""
    set visited [dict create]
    set order {}
    while {1} {
      set stops [next_stops $net]
      if {[llength $stops] != 1} {
        error "chain $chain after [expr {$last eq "" ? "its scan_in pad" : $last}] reaches [llength $stops] scan inputs:\
          [join [lmap stop [lrange $stops 0 4] { [lindex $stop 0] getName }] {, }]"
      }
      lassign [lindex $stops 0] inst kind flip
      set inverted [expr {$inverted ^ $flip}]
      if {$kind eq "end"} {
        if {[$inst getName] ne "u_pad_scan_out_$chain"} {
          error "chain $chain ends on [$inst getName]"
        }
        break
      }
      if {[dict exists $visited $inst]} {
        error "chain $chain loops at [$inst getName]"
      }
      dict set visited $inst 1
      if {$kind eq "flop"} {
        incr flops
        if {$first eq ""} {
          set first [$inst getName]
        }
      } else {
        incr latches
      }
      set last [$inst getName]
      lappend order "$kind [string map {\\ ""} $last]"
      set net [net_of $inst Q]
    }
    set first [string map {\\ ""} $first]
    set last [string map {\\ ""} $last]
    puts $table "chain $chain flops $flops latches $latches inverted $inverted first $first last $last"
    if {[info exists ::env(CHAIN_ORDER)]} {
      set file [open $::env(CHAIN_ORDER)_$chain w]
      puts $file [join $order "\n"]
      close $file
    }
    puts "chain $chain: $flops flops, $latches lockup latches, inverted $inverted, $first to $last"
  }
  close $table
} on error {message} {
  puts "cannot trace the chains: $message"
  exit 1
}
