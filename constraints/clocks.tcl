# pad clocks
set core_period 8.3167
set rx_period 12.475
set bc_period 24.95
set sck_period 100.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
create_clock -name clk_bc -period $bc_period [get_ports clk_bc]
create_clock -name sck -period $sck_period [get_ports spi_sck]

# 3% of each period, rounded up to 0.1 ps
set_clock_uncertainty -setup 0.2495 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3743 [get_clocks rx_clk]
set_clock_uncertainty -setup 0.7485 [get_clocks clk_bc]
set_clock_uncertainty -setup 3.0 [get_clocks sck]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core rx_clk clk_bc sck}]
