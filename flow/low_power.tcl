# Settings of the low-power derivative, read after flow/compact.tcl. Plain "set NAME VALUE" lines only.

# CLOCK TREE
set clock_gate_leaves 1
set clock_leaf_buffers {sg13g2_buf_2 sg13g2_buf_4}

# Loads in pF, each limit about 0.33 ns at slow. The wire takes 2.4 fF for every 10 um of half perimeter, the
# 90th percentile of the estimate on the gated nets of a trial tree.
set gated_clock_wire_capacitance 2.4e-04
set gated_clock_direct_load 0.050
set gated_clock_slew 0.35
set gated_clock_buffers {sg13g2_buf_2 0.100 sg13g2_buf_4 0.200 sg13g2_buf_8 0.400 sg13g2_buf_16 1.0}
set leaf_tolerance 0.06
set leaf_reach 150.0
set leaf_wire_delay_per_um 0.0002
set macro_clock_window {0.3 0.5}
set macro_clock_rounds 4
set macro_clock_routed_tolerance 0.08

# ROUTING
set routed_hold_margin 0.03
