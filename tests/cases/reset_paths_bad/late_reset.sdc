create_clock -name clk -period 6.25 [get_ports clk]
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} [get_pins u_gate/GCLK]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# The core reset net is given 7 ns, more than a period, so every path behind it misses its edge.
set_assigned_delay -net -from [get_pins u_core_reset_sync.rst_out_n/Q] -to [get_pins u_core_reset_buf/A] 7.0
