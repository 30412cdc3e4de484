source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

# one mode at one corner, as sign-off times them
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
load_stage $build_dir/$stage.odb $corner
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set ::clock_tree_built [expr {[info exists ::env(CLOCKS_PROPAGATED)] && $::env(CLOCKS_PROPAGATED)}]
read_mode_constraints $sdc_dir/$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Reset nets by domain: the output of each synchronizer's test-mode mux, rst_n itself for the registers it resets
# directly (the SPI port, the synchronizers' own stages and the clock controllers), and the SPI port's transfer
# reset, which spi_cs_n asserts.
set domains [list clk_core [net_of [$block findInst u_reset_core.u_bypass] X] \
  clk_bc [net_of [$block findInst u_reset_bc.u_bypass] X] \
  serializer [net_of [$block findInst u_reset_serial.u_bypass] X] \
  rst_n [net_of [pad_of_port [$block findBTerm rst_n]] p2c] \
  "sck transfer" [$block findNet u_spi_port.transfer_reset_n]]
foreach inst [instances_named {gen_lane*u_reset_lane.u_bypass}] {
  lappend domains "rx_clk lane [lane_of $inst]" [net_of $inst X]
}

# RESET_B pins and nets behind a net through buffers and delay cells
proc reset_cone {net} {
  set pins {}
  set nets {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend queue [net_of $inst X]
      } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $nets]
}

# electrical violators, by pin name
set violators [dict create]
tee -variable text -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set kind ""
foreach line [split $text "\n"] {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
  if {$kind ne "" && [regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
    dict lappend violators $pin $kind
  }
}

set check [expr {$corner eq "slow" ? "recovery" : "removal"}]
set property [expr {$corner eq "slow" ? "slack_max" : "slack_min"}]
set table [open $::env(OUTPUT) w]
puts $table [join {stage mode corner check domain net pins buffers timed worst_slack worst_pin max_fanout max_slew
  violators} "\t"]
foreach {domain net} $domains {
  if {$net eq "NULL"} {
    fatal "no reset net for $domain"
  }
  lassign [reset_cone $net] pins nets
  if {[llength $pins] == 0} {
    fatal "no RESET_B pin behind [$net getName]"
  }
  set worst 1e30
  set worst_pin -
  set timed 0
  foreach iterm $pins {
    set pin [get_pins [pin_name $iterm]]
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
    incr timed
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  set fanout 0
  set slew 0.0
  set faults 0
  foreach cone_net $nets {
    set loads 0
    foreach iterm [$cone_net getITerms] {
      set name [pin_name $iterm]
      incr loads [$iterm isInputSignal]
      set pin [get_pins $name]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {[dict exists $violators [string map {\\ ""} $name]]} {
        incr faults
      }
    }
    set fanout [expr {max($fanout, $loads)}]
  }
  set buffers [expr {[llength $nets] - 1}]
  puts $table [join [list $stage $mode $corner $check $domain [$net getName] [llength $pins] $buffers $timed \
    [expr {$timed > 0 ? [format %.4f $worst] : "-"}] $worst_pin $fanout [format %.4f $slew] $faults] "\t"]
  set figure [expr {$timed > 0 ? [format %.3f $worst] : "-"}]
  puts [format "%-14s %-8s %-8s %-9s %5d pins %4d buffers  worst %7s %s  fanout %d  slew %.3f ns  %d violators" \
    $domain $mode $corner $check [llength $pins] $buffers $figure $worst_pin $fanout $slew $faults]
}
close $table
puts "wrote $::env(OUTPUT)"
