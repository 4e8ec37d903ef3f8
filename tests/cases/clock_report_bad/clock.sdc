create_clock -name clk -period 6.25 [get_ports clk]
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} [get_pins u_gate/GCLK]
