# CLOCKS
create_clock -name clk -period 6.25 [get_ports clk]

# Loads of nets, followed through the buffers, inverter pairs and delay cells that synthesis or repair put on them
proc loads_past_buffers {nets} {
    set loads {}
    while {[llength $nets]} {
        set next {}
        foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            # Antenna diodes load a net but end no path.
            if {[get_property $cell ref_name] eq "sg13g2_antennanp"} continue
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
                lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend loads $pin
            }
        }
        set nets $next
    }
    return $loads
}

# The AXI clock is clk gated by aclken. It is declared at the output of the clock gate whose enable is the aclken
# port, and its edges follow the gate, which passes every second clk pulse.
set aclk_gate [get_cells -of_objects [loads_past_buffers [get_nets aclken]] -filter "ref_name == sg13g2_slgcp_1"]
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $aclk_gate -filter "lib_pin_name == GCLK"]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the scan enable low, so every scan flop loads D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival aclk]

# pixel port, west
set_input_delay {*}$core_outside -min 0.0 [get_ports pix_*]
set_input_delay {*}$core_outside -max 2.8 [get_ports pix_*]

# results port, east
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_input_delay {*}$core_outside -max 4.06 [get_ports res_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$core_outside -max 4.06 [get_ports -filter "direction == output" res_*]

# AXI4-Lite and interrupt, south
set_input_delay {*}$axi_outside -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_outside -max 6.25 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_outside -min 0.0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_outside -max 6.25 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_outside -min 0.0 [get_ports irq]
set_output_delay {*}$axi_outside -max 6.25 [get_ports irq]

# AXI clock enable, south
set_input_delay {*}$core_outside -min 0.0 [get_ports aclken]
set_input_delay {*}$core_outside -max 3.125 [get_ports aclken]

# Scan ports, south. scan_en is held low here; the chain ports keep the south edge's share of the period so that
# no path into or out of a chain is left without a budget.
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -max 3.125 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -max 3.125 [get_ports scan_out*]

# RESETS
# rst_n and aresetn are not timed to clk outside the block and reach only the first flops of their two-flop
# synchronizers, so they keep a bound of one clk period and no hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# TWO-CYCLE MACRO READS
foreach {master clock_pin data_pin} {
    RM_IHPSG13_1P_64x64_c2_bm_bist  A_CLK A_DOUT*
    RM_IHPSG13_2P_256x32_c2_bm_bist B_CLK B_DOUT*
    RM_IHPSG13_1P_256x64_c2_bm_bist A_CLK A_DOUT*
} {
    foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
        set clock [get_pins -of_objects $macro -filter "lib_pin_name == $clock_pin"]
        set read_data [loads_past_buffers [get_nets -of_objects [get_pins -of_objects $macro -filter "lib_pin_name =~ $data_pin"]]]
        # The wrapper, built with TWO_CYCLE = 1 for these three macros, reads at most every second cycle and loads
        # dout_q at the second edge after the read. Its assertion in g_two_cycle ("reads in consecutive cycles") holds it,
        # and checks/bench_assert.sh runs every bench run with it on.
        set_multicycle_path -setup 2 -from $clock -to $read_data
        set_multicycle_path -hold 1 -from $clock -to $read_data
    }
}
