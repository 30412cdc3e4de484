yosys -import
source flow/kasos_efc/setup.tcl

set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set sources [lsort [glob -directory $rtl_dir *.sv]]
lassign [dict get $corner_libs slow] stdcell_lib io_lib sram_lib
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}

# read
read_liberty -lib $stdcell_lib
read_liberty -lib $io_lib
read_liberty -lib $sram_lib
read_slang --top $design {*}[expr {$events eq "" ? "" : "-G EVENTS=$events"}] {*}$sources
hierarchy -check -top $design

# coarse
synth -top $design -flatten -run :fine
opt_clean -purge

# fine, without mapping
synth -top $design -noabc -run fine:check
chformal -remove
delete t:\$print

# enable registers behind clock gates
# The gate is sg13g2_slgcp_1 with SCE tied low here and joined to scan_en in the floorplan, so that gated
# registers still shift. The registers on the raw pad clocks are the clock controllers' own, which shape
# the pulses, so they get no gate.
select -set controller_registers c:u_pad_clk_core c:u_pad_rx_clk %u {%co1:+[p2c]} {%co1:+[C]} t:\$_*DFF* %i
dffunmap @controller_registers
clockgate -pos $enable_gate GATE:CLK:GCLK -tie_lo SCE -min_net_size $enable_gate_min_registers
set gate_index 0
yosys cd $design
foreach gate [split [string trim [tee -q -s result.string select -list t:$enable_gate c:\$auto\$clockgate* %i]] "\n"] {
  if {$gate eq ""} continue
  yosys rename [lindex [split $gate /] end] enable_gate_$gate_index
  incr gate_index
}
yosys cd ..
log "enable gates: $gate_index"

# register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops and logic
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero
# this script maps for delay, and gives faster logic on this kit than the default one
abc -liberty $stdcell_lib -D $synth_period_ps {*}$dont_use \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# checks
tee -o $build_dir/1_synth_check.rpt check
check -assert -mapped
tee -o $build_dir/1_synth_cells.rpt stat -liberty $stdcell_lib -liberty $io_lib -liberty $sram_lib

# counts
proc count {args} {
  return [llength [lsearch -all -inline -not [split [tee -q -s result.string select -list {*}$args] "\n"] {}]]
}
set total [count t:*]
set buffers [count t:sg13g2_buf_*]
set ties [count t:sg13g2_tie*]
set pads [count t:sg13g2_IOPad*]
set srams [count t:$sram_master]
set flops [count t:sg13g2_df* t:sg13g2_sdf* %u]
set gates [count t:sg13g2_*lgcp_*]
set logic [expr {$total - $buffers - $ties - $pads - $srams}]
set summary [format "cells %d: logic %d (flops %d, clock gates %d), buffers %d, ties %d, pads %d, SRAMs %d" \
  $total $logic $flops $gates $buffers $ties $pads $srams]
log $summary
set report [open $build_dir/1_synth_count.rpt w]
puts $report $summary
close $report

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
