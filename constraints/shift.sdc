source constraints/clocks.tcl

# tester clock
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# scan shift
# test_mode and scan_en high: both controllers, the up_clk bypass and the clk_bc and spi_sck muxes pass scan_clk to
# every chain, and clk_core and rx_clk reach only the controllers' own registers
set_case_analysis 1 [get_ports test_mode]
# scan_en is data here (scan ports, below), so the controllers' switches see no constant select, and test_mode's
# constant alone would leave the timer's clock network counting every flop as clocked twice: the functional arcs are
# disabled, clk_core and rx_clk at the controllers' switches
set_disable_timing -from A0 -to X [get_cells {u_controller_a.u_switch.* u_controller_b.u_switch.*}]
# the switches' selects are held as well, so that every clock tracer, not the timer alone, sees scan_clk there
set_case_analysis 1 [get_pins {u_controller_a.u_switch.u_cell/S u_controller_b.u_switch.u_cell/S}]
# and clk_bc and spi_sck at their test muxes
set_disable_timing -from A0 -to X [get_cells {u_bc_clk_mux.* u_sck_mux.*}]

source constraints/environment.tcl

# scan ports
# scan_en is timed as data, to the scan-enable pin of every flop and the test enable of every clock gate
set_input_delay -clock scan_clk -min 0.0 [get_ports {scan_in* scan_en}]
set_input_delay -clock scan_clk -max [expr {0.25 * $scan_period}] [get_ports {scan_in* scan_en}]
# scan_en also enters each controller through a two-stage synchronizer on that controller's own clock, to which it
# is asynchronous. Its rise only has to arrive within the scan_clk period that the tester leaves quiet after each
# scan_en edge, and the arrival of its fall, which places the pulse window, is bounded in capture
set_max_delay -ignore_clock_latency $scan_period -from [get_ports scan_en] -to [get_pins {u_controller_a.u_scan_enable_sync.stage_1_reg/D u_controller_b.u_scan_enable_sync.stage_1_reg/D}]
# no hold relation between scan_clk and the controllers' clocks
set_false_path -hold -from [get_ports scan_en] -to [get_pins {u_controller_a.u_scan_enable_sync.stage_1_reg/D u_controller_b.u_scan_enable_sync.stage_1_reg/D}]
set_output_delay -clock scan_clk -min 0.0 [get_ports scan_out*]
set_output_delay -clock scan_clk -max [expr {0.25 * $scan_period}] [get_ports scan_out*]

# other pins
# the tester drives and strobes them on the scan_clk cycle, with the budget of the scan ports
set_input_delay -clock scan_clk -min 0.0 [get_ports {lane_in* cmd* spi_mosi spi_cs_n}]
set_input_delay -clock scan_clk -max [expr {0.25 * $scan_period}] [get_ports {lane_in* cmd* spi_mosi spi_cs_n}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {up_data* up_clk_out spi_miso}]
set_output_delay -clock scan_clk -max [expr {0.25 * $scan_period}] [get_ports {up_data* up_clk_out spi_miso}]

# reset
# rst_n bypasses the reset synchronizers in test mode, so it reaches every flop directly; its input delay only gives
# its paths a start, and each path is bounded by one period of the clock it releases
set_input_delay -clock scan_clk 0.0 [get_ports rst_n]
# into every scan flop
set_max_delay -ignore_clock_latency $scan_period -from [get_ports rst_n] -to [get_clocks scan_clk]
# into controller A's own registers, which stay on clk_core
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_clocks clk_core]
# into controller B's own registers, which stay on rx_clk
set_max_delay -ignore_clock_latency $rx_period -from [get_ports rst_n] -to [get_clocks rx_clk]
# the tester holds rst_n high through shift and capture, which the scan testbench asserts
set_false_path -hold -from [get_ports rst_n]
