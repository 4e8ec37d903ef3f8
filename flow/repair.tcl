source flow/config.tcl
source flow/libraries.tcl
source flow/corners.tcl
source flow/incremental.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

open_clocked_stage $build/6_route.odb
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# EXTRACTED WIRES
# Detailed routing can detour a net that its global route took straight, so the routed wires are extracted and
# every slew and load is judged on them. scan_en is freed, since its tree switches in shift mode.
extract_routed $build 6_repair_before
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/6_repair_before.txt

# REPAIR
# The margins cover sign-off's slow corner, whose wire capacitance is 1.12 times this extraction.
set before [cell_states]
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# REROUTE
puts "repair: [destroy_changed_wires $before] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/6_repair_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $route_layer_max

# CLOCK ON ROUTED WIRES
# Where the settings ask for it, macros whose clock left its lead on the routed wires are joined to another tree
# net, and the nets that changed are routed again. Each round corrects the last by the wires it made. With
# clock_gate_leaves only macros near the window's edges move, since moving the others made the rounds swing, and a
# macro still outside its window after the last round stops the flow.
if {$macro_clock_relead} {
    source flow/macro_clock.tcl
    if {$clock_gate_leaves} {
        source flow/gated_clock.tcl
        set macro_clock_tolerance $macro_clock_routed_tolerance
    }
    for {set round 0} {$round < $macro_clock_rounds} {incr round} {
        extract_routed $build 6_repair_clock
        set releaded [relead_macro_clocks]
        puts "repair: round $round, [llength $releaded] clock nets rerouted"
        if {![llength $releaded]} break
        global_route -start_incremental
        foreach net $releaded {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        detailed_route -output_drc $reports/6_repair_drc.rpt -bottom_routing_layer Metal1 \
            -top_routing_layer $route_layer_max
    }
    if {$clock_gate_leaves} {
        extract_routed $build 6_repair_clock
        check_macro_leads
    }
}

# HOLD ON ROUTED WIRES
# A macro clock that moved to a later tree net takes hold margin from the paths into the macro, which the tree
# stage's hold repair did not see. Those are mended here on the extracted wires, with only the new cells placed.
if {$routed_hold_margin ne ""} {
    extract_routed $build 6_repair_hold
    set before [cell_states]
    global_route -start_incremental
    repair_timing -hold -hold_margin $routed_hold_margin
    detailed_placement
    puts "repair: hold on routed wires, [destroy_changed_wires $before] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $reports/6_repair_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $route_layer_max
}

write_db $build/6_repair.odb
