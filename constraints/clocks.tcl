# speed grade
# GRADE 120 is the specification's clk_core of 120.24 MHz, GRADE 160 the faster grade of 160.32 MHz, for which the
# block is built. Only clk_core and the clocks derived from it change with the grade.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 160}]
switch -- $grade {
  120 {
    set core_period 8.3167
    set core_setup_uncertainty 0.2495
    set up_setup_uncertainty 0.499
  }
  160 {
    set core_period 6.2375
    set core_setup_uncertainty 0.1872
    set up_setup_uncertainty 0.3743
  }
  default {
    error "unknown speed grade $grade, expected 120 or 160"
  }
}

# pad clocks
set rx_period 12.475
set bc_period 24.95
set sck_period 100.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
create_clock -name clk_bc -period $bc_period [get_ports clk_bc]
create_clock -name sck -period $sck_period [get_ports spi_sck]

# 3% of each period, rounded to 0.1 ps
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 0.3743 [get_clocks rx_clk]
set_clock_uncertainty -setup 0.7485 [get_clocks clk_bc]
set_clock_uncertainty -setup 3.0 [get_clocks sck]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core rx_clk clk_bc sck}]
