# CLOCKS
# In shift scan_en opens every clock gate, so the AXI registers run on clk itself and no aclk is declared.
create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift holds scan_en high, so every scan flop loads SCD and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# DESIGN RULES
set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]
set_max_fanout 8 [current_design]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" res_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan ports, south
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 20.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]

# Functional ports keep their functional budgets, now against clk, so that no port is left unconstrained while
# the chains shift.
set_input_delay {*}$outside -min 0.0 [get_ports pix_*]
set_input_delay {*}$outside -max 2.8 [get_ports pix_*]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]
set_input_delay {*}$outside -max 4.06 [get_ports res_ready]
set_output_delay {*}$outside -min 0.0 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$outside -max 4.06 [get_ports -filter "direction == output" res_*]
set_input_delay {*}$outside -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$outside -max 6.25 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$outside -min 0.0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$outside -max 6.25 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$outside -min 0.0 [get_ports irq]
set_output_delay {*}$outside -max 6.25 [get_ports irq]
set_input_delay {*}$outside -min 0.0 [get_ports aclken]
set_input_delay {*}$outside -max 3.125 [get_ports aclken]

# RESETS
# rst_n and aresetn are not timed to clk outside the block and reach only the first flops of their two-flop
# synchronizers, which stay off the chains; they keep a bound of one functional clk period and no hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
