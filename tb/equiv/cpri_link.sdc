create_clock -name clk -period 904 [get_ports clk]
