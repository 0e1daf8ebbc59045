create_clock -name clk -period 904 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
