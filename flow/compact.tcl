# Settings of the compact derivative, read after flow/config.tcl. Plain "set NAME VALUE" lines only.

# DESIGN
set flow_sdc {constraints/fap_func.sdc constraints/fap_eco.sdc}

# FLOORPLAN
set die_width 2874.0
set die_height 1983.0
set lane_width 2079.0
set delay_line_start 272.0
set spectrum_start 1260.0
set results_channel 280.0
set clock_pins_x 1980.0
set axi_pins_start 2130.0
set utilization_max 0.74

# WIRES
set wire_model calibrated

# PLACEMENT
set place_density 0.72

# CLOCK TREE
set macro_clock_relead 1
