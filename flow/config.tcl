# Settings of the layout flow, by stage. Plain "set NAME VALUE" lines only, since the floorplan check reads them too.
# A derivative layout names further files of the same kind in FLOW_DERIVATIVE, read last and in order, with the
# figures in which it differs.

# DESIGN
set top fap_top
set lane_count 2
set flow_sdc {constraints/fap_func.sdc}

# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
set fast_macro_corner fast_1p32V_m55C

# FLOORPLAN
set die_width 3030.0
set die_height 2090.0
set core_margin 10.08
set lane_width 2180.0
set macro_halo 20.0
set delay_line_start 285.0
set window_channel 80.0
set macro_pair_gap 3.78
set spectrum_start 1417.0
set results_channel 0
set channel_blockage_below 100.0
set pin_layer_south Metal2
set pin_layer_side Metal3
set pin_pitch_side 2.52
set pin_pitch_south 3.84
set clock_pins_x 2037.0
set axi_pins_start 2200.0
set utilization_max 0.70

# POWER GRID
set rail_width 0.44
set strap_layer Metal5
set strap_width 2.0
set strap_pitch 52.92
set macro_strap_pitch 15.12
set supply_pin_layer TopMetal1
set supply_pin_width 4.0
set supply_pin_pitch 75.6

# SCAN
set scan_chain_count 16
set scan_flop_map {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# CLOCK TREE
set clock_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_leaf_buffers {}
set macro_clock_relead 0
set macro_clock_rounds 2
set clock_gate_leaves 0
set clock_gate_cell sg13g2_slgcp_1

# PLACEMENT
set repair_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set place_density 0.66
set place_seed 1

# WIRES
# platform: the platform's wire values and extraction rules; calibrated: flow/rc_calibrated.tcl
set wire_model platform

# ROUTING
set route_layer_min Metal2
set route_layer_max Metal5
set route_supply_layer_max TopMetal1
set routed_hold_margin {}

# DERIVATIVE
if {[info exists ::env(FLOW_DERIVATIVE)]} { foreach settings $::env(FLOW_DERIVATIVE) { source $settings } }
