# gatesyn tools/synth.tcl TOP OUT_DIR SDC SOURCES...
lassign $argv top out sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out

set_thread_count 8

# LIBRARIES
# Cells first, since the first library sets the units. Macro views come from the platform where it has them,
# else from the kit, in the same order as the sign-off timing picks them.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
               RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    set view $platform/lib/${macro}_slow_1p08V_125C.lib
    if {![file exists $view]} { set view $sram/lib/${macro}_slow_1p08V_125C.lib }
    read_liberty $view
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# CELLS BARRED
# Scan flops are put in by the layout flow, which swaps each plain flop for its twin, so synthesis maps to plain
# flops only. lgcp_1 has no test enable and would stop the clock in shift. The flow platform bars dfrbp_2 and
# sighold. The design has no latches and no three-state nets.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
              sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
# The kit's Liberty marks the clock gates dont_use, and the gate with a test enable is the one wanted.
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Keep every register of the RTL under its name and value, so that the sign-off RTL comparison pairs them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATING
# Inferred gates take the cell with a test enable. gatesyn ties its SCE low, and the scan step joins it to scan_en.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# DESIGN
# Macros of a revision, such as FAP_NO_PEAK_IRQ=1, come from SYNTH_DEFINES.
set define_options {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) { lappend define_options -define $define }
}
read_rtl -top $top {*}$define_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
write_netlist -flat $out/synth.v
