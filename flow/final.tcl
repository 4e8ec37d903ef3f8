source flow/config.tcl
source flow/libraries.tcl
source flow/corners.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

open_clocked_stage $build/6_repair.odb

# FILL
# Plain fill only: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL CHECKS
detailed_route -check_only -output_drc $reports/7_final_drc.rpt
check_antennas -report_file $reports/7_final_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells $fill_cells $build/7_final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build/7_final.spef
read_spef $build/7_final.spef

report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -digits 3 \
    > $reports/7_final_setup.txt
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $reports/7_final_hold_$corner.txt
    report_clock_latency -scenes $corner > $reports/7_final_clock_$corner.txt
    report_clock_skew -scenes $corner >> $reports/7_final_clock_$corner.txt
}
# scan_en is constant in this mode, but its buffer tree switches in shift mode, whose slews sign-off holds to the
# same limits: it is freed for the electrical reports.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_electrical.txt

# Hold repair names its cells hold<N>; fill cells are no part of the cell area.
set cell_area 0
set hold_area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_cells} continue
    set area [expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}

# ECO PREVIEW
# The second stepping tightens the transition limit to 0.8 ns and hold uncertainty by 20 ps; these are the nets and
# endpoints it will have to mend.
set_max_transition 0.8 [current_design]
report_check_types -max_slew -violators > $reports/7_final_eco_slew.txt
set_max_transition 1.2 [current_design]
set eco_file [open $reports/7_final_eco_slew.txt]
set eco_slew [regexp -all {VIOLATED} [read $eco_file]]
close $eco_file
set_case_analysis 0 [get_ports scan_en]
set eco_hold [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.02]
set eco_report [open $reports/7_final_eco_hold.txt w]
foreach path_end $eco_hold {
    puts $eco_report [format "%8.3f  %s" [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
}
close $eco_report

set summary [open $reports/7_final_summary.txt w]
puts $summary "wns_slow [format %.3f [worst_slack -max -scene slow]]"
puts $summary "tns_slow [format %.3f [total_negative_slack -max -scene slow]]"
puts $summary "wns_fast [format %.3f [worst_slack -max -scene fast]]"
puts $summary "hold_slow [format %.3f [worst_slack -min -scene slow]]"
puts $summary "hold_fast [format %.3f [worst_slack -min -scene fast]]"
puts $summary "cell_area [format %.0f $cell_area]"
puts $summary "hold_area [format %.0f $hold_area] ([format %.2f [expr {100.0 * $hold_area / $cell_area}]]%)"
puts $summary "eco_slew_pins $eco_slew"
puts $summary "eco_hold_endpoints [llength $eco_hold]"
close $summary
