source constraints/clocks.tcl

# tester clock
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# uplink clock
# up_clk follows clk_core through the divider bypass, and is created on the mux output as in functional mode
create_generated_clock -name up_clk -source [get_ports clk_core] -combinational [get_pins u_up_clk_mux.*/X]
# the forwarded copy, created at the pin that the far end sees
create_generated_clock -name up_clk_out -source [get_pins u_up_clk_mux.*/X] -divide_by 1 [get_ports up_clk_out]
# up_clk runs at the core period here
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks {up_clk up_clk_out}]
set_clock_uncertainty -hold 0.05 [get_clocks {up_clk up_clk_out}]

# capture
# test_mode high with scan_en low: each controller passes two pulses of its functional clock, the up_clk bypass
# follows clk_core, and the clk_bc and spi_sck registers capture on scan_clk
set_case_analysis 1 [get_ports test_mode]
# scan_en is data here (scan ports, below), so the controllers' switches see no constant select, and the timer's
# clock network would count every flop as clocked twice: the scan arcs are disabled, scan_clk at the controllers'
# switches
set_disable_timing -from A1 -to X [get_cells {u_controller_a.u_switch.* u_controller_b.u_switch.*}]
# and clk_bc and spi_sck at their test muxes
set_disable_timing -from A0 -to X [get_cells {u_bc_clk_mux.* u_sck_mux.*}]

source constraints/environment.tcl

# west lanes, with their functional budget because rx_clk pulses at its functional period
set_input_delay -clock rx_clk -min 1.2 [get_ports lane_in*]
set_input_delay -clock rx_clk -max 6.2 [get_ports lane_in*]

# east uplink
# up_data is not sampled at speed in capture, so it only has to settle within one up_clk_out period at the pins
set_output_delay -clock up_clk_out -min 0.0 [get_ports up_data*]
set_output_delay -clock up_clk_out -max 0.0 [get_ports up_data*]
# up_clk_out is the source of its own clock and is timed through up_data; this delay only marks the port as constrained
set_output_delay -clock up_clk 0.0 [get_ports up_clk_out]

# ports of the scan_clk domains
set_input_delay -clock scan_clk -min 0.0 [get_ports {cmd* spi_mosi spi_cs_n}]
set_input_delay -clock scan_clk -max [expr {0.25 * $scan_period}] [get_ports {cmd* spi_mosi spi_cs_n}]
set_output_delay -clock scan_clk -min 0.0 [get_ports spi_miso]
set_output_delay -clock scan_clk -max [expr {0.25 * $scan_period}] [get_ports spi_miso]

# scan ports
# scan_en falls on the scan_clk cycle, and each controller's first pulse comes at least three periods of its clock
# after the fall reaches its synchronizer, so scan_en must settle at every scan-enable pin and clock gate test
# enable within three clk_core periods of the pad edge, clk_core being the fastest of the pulsed clocks
set_input_delay -clock scan_clk 0.0 [get_ports scan_en]
set_max_delay -ignore_clock_latency [expr {3 * $core_period}] -from [get_ports scan_en]
# into each controller's two-stage synchronizer, to whose clock scan_en is asynchronous, one period of that clock
set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_en] -to [get_pins u_controller_a.u_scan_enable_sync.stage_1_reg/D]
set_max_delay -ignore_clock_latency $rx_period -from [get_ports scan_en] -to [get_pins u_controller_b.u_scan_enable_sync.stage_1_reg/D]
# no hold between scan_clk and the pulsed clocks, which are unrelated; into the scan_clk registers hold is timed
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_core rx_clk}]
# scan_in is ignored while scan_en is low, so it only gets a start here and a bound of one scan_clk period below
set_input_delay -clock scan_clk 0.0 [get_ports scan_in*]
# static in capture
set_max_delay -ignore_clock_latency $scan_period -from [get_ports scan_in*]
# static in capture
set_false_path -hold -from [get_ports scan_in*]
# scan_out is strobed only in shift; in this mode it shows the last flop of its chain through a pad into the
# board load, so it gets a bound of one scan_clk period and no port budget
set_max_delay -ignore_clock_latency 40.0 -to [get_ports scan_out*]

# reset
# rst_n bypasses the reset synchronizers in test mode, so it reaches every flop directly; its input delay only gives
# its paths a start, and each path is bounded by one period of the clock it releases
set_input_delay -clock scan_clk 0.0 [get_ports rst_n]
# into the clk_core flops
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_clocks clk_core]
# into the rx_clk flops
set_max_delay -ignore_clock_latency $rx_period -from [get_ports rst_n] -to [get_clocks rx_clk]
# into the clk_bc and spi_sck flops
set_max_delay -ignore_clock_latency $scan_period -from [get_ports rst_n] -to [get_clocks scan_clk]
# the tester holds rst_n high through shift and capture, which the scan testbench asserts
set_false_path -hold -from [get_ports rst_n]

# crossings
# As in functional mode, with clk_bc and sck replaced by scan_clk. Each bound is one period of clk_core, the fastest
# clock, scan paths between the domains of a chain fall under the same bounds, and unrelated clocks have no hold
# relation.

# queue and command fifo write pointers and the spi request toggle through synchronizers, and the fifo entries and
# request words that they qualify
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {rx_clk scan_clk}] -to [get_clocks clk_core]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks {rx_clk scan_clk}] -to [get_clocks clk_core]

# queue read pointers through synchronizers, and static chip offsets
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks rx_clk]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]

# deframer reset, spi acknowledge toggle and read data from the core
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks scan_clk]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]
