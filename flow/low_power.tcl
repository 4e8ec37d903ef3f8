# Settings of the low-power derivative, read after flow/compact.tcl. Plain "set NAME VALUE" lines only.

# CLOCK TREE
set clock_gate_leaves 1
set clock_leaf_buffers {sg13g2_buf_2 sg13g2_buf_4}

# Loads in pF. The wire takes 2.4 fF for every 10 um of half perimeter, the 90th percentile of the estimate on the
# gated nets of a trial tree. Buffers behind the gates give about 110 ps at typical at their limits, and a gate
# 0.30 ns at slow at its merge load, which leaves room for buffers that grow later. Register edges are held at
# slow, where a cell is 1.54 times and a wire about 1.23 times as slow as at typical.
set gated_clock_wire_capacitance 2.4e-04
set gated_clock_merge_load 0.045
set gated_clock_split_span 200.0
set gated_clock_buffers {sg13g2_buf_2 0.050 sg13g2_buf_4 0.100 sg13g2_buf_8 0.200 sg13g2_buf_16 1.0}
set gated_clock_slew 0.16
set gated_clock_routed_slew 0.16
set gated_clock_gate_slew 0.44
set leaf_tolerance 0.06
set leaf_reach 150.0
set leaf_wire_delay_per_um 0.0002
set macro_clock_window {0.3 0.5}
set macro_clock_rounds 5
set macro_clock_routed_tolerance 0.08

# ROUTING
set routed_hold_margin 0.03
