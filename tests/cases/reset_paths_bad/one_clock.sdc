create_clock -name clk -period 6.25 [get_ports clk]
