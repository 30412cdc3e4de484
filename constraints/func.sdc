source constraints/clocks.tcl

# uplink clock
# up_clk is created on the output of its clock mux, because a clock created on the divider register's own output
# crashes the clock tree builder
create_generated_clock -name up_clk -source [get_ports clk_core] -divide_by 2 [get_pins u_up_clk_mux.*/X]
# the forwarded copy, created at the pin that the far end sees
create_generated_clock -name up_clk_out -source [get_pins u_up_clk_mux.*/X] -divide_by 1 [get_ports up_clk_out]
# 3% of the divided period
set_clock_uncertainty -setup $up_setup_uncertainty [get_clocks {up_clk up_clk_out}]
set_clock_uncertainty -hold 0.05 [get_clocks {up_clk up_clk_out}]

# functional mode
# test_mode low selects every functional clock and puts the reset synchronizers in circuit
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low, so the scan multiplexers select D. The kit's SCD checks do not depend on SCE, so the scan hops
# are still timed here at the functional clocks, as in shift at scan_clk
set_case_analysis 0 [get_ports scan_en]
# scan_clk reaches only clock mux inputs that test_mode deselects, so it is held low here rather than left as an
# unclocked input
set_case_analysis 0 [get_ports scan_clk]

source constraints/environment.tcl

# west lanes
set_input_delay -clock rx_clk -min 1.2 [get_ports lane_in*]
set_input_delay -clock rx_clk -max 6.2 [get_ports lane_in*]

# east uplink, against up_clk_out at its pin
set_output_delay -clock up_clk_out -min 1.0 [get_ports up_data*]
set_output_delay -clock up_clk_out -max 7.5 [get_ports up_data*]
# up_clk_out is the source of its own clock and is timed through up_data; this delay only marks the port as constrained
set_output_delay -clock up_clk 0.0 [get_ports up_clk_out]
# The output registers take a gated clk_core that passes only the core edges on which up_clk rises (asserted in the
# RTL and proved by make uplink-proof), so each bit has two core periods to the far end's capture edge and its hold
# is checked against the forwarded edge that launched it. Counted at the launch clock.
set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_ports up_data*]
set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_ports up_data*]

# south commands
set_input_delay -clock clk_bc -min 2.0 [get_ports cmd*]
set_input_delay -clock clk_bc -max 12.0 [get_ports cmd*]

# north spi, mode 0
# the master changes spi_mosi and spi_cs_n after the falling edge of spi_sck and samples spi_miso on the rising edge
set_input_delay -clock sck -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock sck -clock_fall -max [expr {0.4 * $sck_period}] [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock sck -min 0.0 [get_ports spi_miso]
set_output_delay -clock sck -max [expr {0.4 * $sck_period}] [get_ports spi_miso]

# scan ports
# scan_in is ignored while scan_en is low, so it only gets a start here and a bound of one scan_clk period below
set_input_delay -clock clk_core 0.0 [get_ports scan_in*]
# static in this mode
set_max_delay -ignore_clock_latency 40.0 -from [get_ports scan_in*]
# static in this mode
set_false_path -hold -from [get_ports scan_in*]
# scan_out is held low through an AND with test_mode in this mode, so it has no path to time

# reset
# rst_n is asynchronous, so its input delay only gives its paths a start, and each path is bounded by one period of
# the clock it releases
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
# into the clk_core and serializer reset synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_clocks clk_core]
# into the lane reset synchronizers
set_max_delay -ignore_clock_latency $rx_period -from [get_ports rst_n] -to [get_clocks rx_clk]
# into the clk_bc reset synchronizer
set_max_delay -ignore_clock_latency $bc_period -from [get_ports rst_n] -to [get_clocks clk_bc]
# straight into the spi port, which ignores spi_sck while rst_n is low
set_max_delay -ignore_clock_latency $sck_period -from [get_ports rst_n] -to [get_clocks sck]
# asynchronous reset, released through synchronizers
set_false_path -hold -from [get_ports rst_n]

# crossings
# Each bound is one period of clk_core, the fastest clock, so that a Gray pointer or a held word settles within one
# cycle on either side. Scan paths between the domains of a chain fall under the same bounds. Unrelated clocks have
# no hold relation.

# queue and command fifo write pointers and the spi request toggle through synchronizers, and the fifo entries and
# request words that they qualify
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {rx_clk clk_bc sck}] -to [get_clocks clk_core]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks {rx_clk clk_bc sck}] -to [get_clocks clk_core]

# queue read pointers through synchronizers, lane resets through reset synchronizers, and static chip offsets
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks rx_clk]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]

# deframer reset from the register file through a synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {clk_core sck}] -to [get_clocks clk_bc]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks {clk_core sck}] -to [get_clocks clk_bc]

# acknowledge toggle through a synchronizer, and the read data that it qualifies
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {clk_core clk_bc}] -to [get_clocks sck]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks {clk_core clk_bc}] -to [get_clocks sck]
