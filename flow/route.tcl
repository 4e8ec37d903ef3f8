source flow/config.tcl
source flow/libraries.tcl
source flow/corners.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/5_cts.odb
read_corners
set ::clock_tree_built 1
read_sdc constraints/fap_func.sdc
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# GLOBAL ROUTE
# Metal2 and Metal3 are kept light, because crowding them slows detailed routing most; Metal5 also carries the grid.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$route_layer_max 0.15
global_route -congestion_report_file $reports/6_congestion.rpt
estimate_parasitics -global_routing

proc summary {file} {
    set out [open $file w]
    puts $out "wns [format %.3f [worst_slack -max]]"
    puts $out "tns [format %.3f [total_negative_slack -max]]"
    puts $out "hold [format %.3f [worst_slack -min]]"
    close $out
}
summary $reports/6_grt_before_repair.txt

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.08
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
summary $reports/6_grt_summary.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -digits 3 \
    > $reports/6_grt_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/6_grt_hold.txt
write_db $build/6_grt.odb

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
check_antennas -report_file $reports/6_antenna_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $route_layer_max
check_antennas -report_file $reports/6_antenna.rpt

write_db $build/6_route.odb
