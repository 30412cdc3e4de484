# deliberate fault for the self-test: lane 0's capture register gets its clock three delay cells late
source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl
set threads 1
load_stage $::env(GOOD_DB) slow
foreach inst [[ord::get_db_block] getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq "gen_lane\[0\].u_lane_receiver.lane_capture_reg"} {
    set box [$inst getBBox]
    for {set i 0} {$i < 3} {incr i} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins "[$inst getName]/CLK"] \
        -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name fault_delay_$i -net_name fault_delay_$i
    }
    puts "delaying the clock of [$inst getName] by three sg13g2_dlygate4sd3_1"
  }
}
write_db $::env(BAD_DB)
