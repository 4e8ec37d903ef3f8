# Settings of fap_spare, read after flow/compact.tcl and flow/low_power.tcl. Plain "set NAME VALUE" lines only.

# SPARE CELLS
# One cluster at the centre of each cell of a grid over the core, and clusters for the register file among the
# aclk registers (flow/spares.tcl), each with further flops on aclk. Masters and counts of one cluster; logic
# inputs are tied low, and the diode is left open.
set spare_columns 10
set spare_rows 7
set spare_cluster {sg13g2_sdfrbpq_1 2 sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_nand3_1 1 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_a22oi_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 1}
set spare_register_file_clusters 3
set spare_aclk_flops 2
set spare_tie_cell sg13g2_tielo
set spare_tie_loads 8
set spare_fanout_max 8

# Largest distance in x plus y from any point of the rows to the nearest spare of each kind, and from any aclk
# register to the nearest aclk spare flop (checks/spare_reach.py)
set spare_reach 350.0
set spare_aclk_reach 350.0

# CLOCK TREE
# An undone macro move takes a round of its own, and on this layout the column memory's branch needed one
# before its lead could be mended by size (runs/041-spare-cells.rst).
set macro_clock_rounds 7
