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

# The shift edge of a flop, or the phase of a latch's gate: its clock traced back through buffers, inverters and
# clock gates, and through the scan side (A1) of every clock mux, to the scan_clk pad. Each inverter turns the edge.
proc falling_edge {flop {pin CLK}} {
  set net [net_of $flop $pin]
  set falling 0
  for {set step 0} {$step < 200} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "the clock of [$flop getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPadIn $master]} {
      if {[$inst getName] ne "u_pad_scan_clk"} {
        error "the shift clock of [$flop getName] comes from [$inst getName]"
      }
      return $falling
    } elseif {[string match sg13g2_inv* $master]} {
      set falling [expr {!$falling}]
      set net [net_of $inst A]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [net_of $inst A]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [net_of $inst CLK]
    } elseif {[string match sg13g2_mux2* $master]} {
      set net [net_of $inst A1]
    } else {
      error "the clock of [$flop getName] passes [$inst getName] ($master)"
    }
  }
  error "the clock of [$flop getName] is more than 200 cells deep"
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
    set falling_flops 0
    set inverted 0
    set first ""
    set last ""
    set visited [dict create]
    set time 0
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
        # The time at which each stage takes the bit, in half cycles from the falling edge after which the bench
        # drives scan_in: rising edges are odd and falling edges even, and a flop takes the bit at the first edge
        # of its own after the bit came.
        set edge [falling_edge $inst]
        incr falling_flops $edge
        incr time [expr {($time + 1) % 2 != $edge ? 1 : 2}]
        set kind [expr {$edge ? "flop falling" : "flop"}]
      } else {
        # A lockup latch is open while its gate is low and passes the bit at once, or at the edge that opens it.
        # Behind a falling-edge flop, the latch on that flop's clock opens only at the next rising edge, which the
        # next flop samples on the old bit, so the pair takes a whole shift.
        set open_after_rising [falling_edge $inst GATE_N]
        if {$time % 2 != $open_after_rising} {
          incr time
        }
        incr latches
      }
      set last [$inst getName]
      lappend order "$kind [string map {\\ ""} $last]"
      set net [net_of $inst Q]
    }
    # the bench samples scan_out just before each rising edge
    if {$flops == 0} {
      error "chain $chain has no flop"
    }
    set shifts [expr {($time + 1) / 2}]
    set first [string map {\\ ""} $first]
    set last [string map {\\ ""} $last]
    puts $table "chain $chain flops $flops latches $latches inverted $inverted first $first last $last falling\
      $falling_flops shifts $shifts"
    if {[info exists ::env(CHAIN_ORDER)]} {
      set file [open $::env(CHAIN_ORDER)_$chain w]
      puts $file [join $order "\n"]
      close $file
    }
    puts "chain $chain: $flops flops ($falling_flops on the falling edge), $latches lockup latches, inverted $inverted,\
      $shifts shifts, $first to $last"
  }
  close $table
} on error {message} {
  puts "cannot trace the chains: $message"
  exit 1
}
