source flow/config.tcl
source flow/libraries.tcl
source flow/corners.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/6_route.odb
read_corners
set ::clock_tree_built 1
read_sdc constraints/fap_func.sdc
set_propagated_clock [all_clocks]
set_wire_values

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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_electrical.txt

set summary [open $reports/7_final_summary.txt w]
puts $summary "wns_slow [format %.3f [worst_slack -max -scene slow]]"
puts $summary "tns_slow [format %.3f [total_negative_slack -max -scene slow]]"
puts $summary "wns_fast [format %.3f [worst_slack -max -scene fast]]"
puts $summary "hold_slow [format %.3f [worst_slack -min -scene slow]]"
puts $summary "hold_fast [format %.3f [worst_slack -min -scene fast]]"
close $summary
