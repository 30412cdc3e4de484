# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# The output pads drive the board's 5 pF. Their Liberty limits (about 2.1 pF, and the library's default
# transition of 1.2 ns) lie below that load, while their delay tables reach 15 pF and 5.4 ns. The pad pins are
# therefore held to these limits, which cover the 5 pF load with its 2.1 ns edge at the slow corner, and are
# listed under [[timing.macro_pin]] in the sign-off configuration.
set_max_capacitance 6.0 [all_outputs]
set_max_transition 2.5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
