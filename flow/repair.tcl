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
if {$clock_gate_leaves} {
    source flow/macro_clock.tcl
    source flow/gated_clock.tcl
    mend_register_edges $gated_clock_routed_slew
}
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
# net, and the nets that changed are routed again. Each round corrects the last by the wires it made.
proc route_clock_changes {nets before} {
    global_route -start_incremental
    if {$before ne ""} {
        detailed_placement
        destroy_changed_wires $before
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::reports/6_repair_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer $::route_layer_max
}

if {$macro_clock_relead && !$clock_gate_leaves} {
    source flow/macro_clock.tcl
    for {set round 0} {$round < $macro_clock_rounds} {incr round} {
        extract_routed $build 6_repair_clock
        set releaded [relead_macro_clocks]
        puts "repair: round $round, [llength $releaded] clock nets rerouted"
        if {![llength $releaded]} break
        route_clock_changes $releaded {}
    }
}

# With clock_gate_leaves every move is judged on the wires it made and undone if it did no good, the last round
# only judges, and a macro still outside its window stops the flow.
if {$clock_gate_leaves} {
    set macro_clock_tolerance $macro_clock_routed_tolerance
    set macro_moves {}
    set macro_tried {}
    for {set round 0} {$round < $macro_clock_rounds} {incr round} {
        extract_routed $build 6_repair_clock
        set before [cell_states]
        lassign [judge_macro_clocks [expr {$round + 1 < $macro_clock_rounds}]] nets actions
        puts "repair: round $round, $actions macro clock changes"
        if {!$actions} break
        route_clock_changes $nets $before
    }
    if {$actions} { extract_routed $build 6_repair_clock }
    check_macro_leads
}

# HOLD ON ROUTED WIRES
# A macro clock that moved to a later tree net takes hold margin from the paths into the macro, which the tree
# stage's hold repair did not see. Those are mended here on the extracted wires, with only the new cells placed.
if {$routed_hold_margin ne ""} {
    if {!$clock_gate_leaves} { extract_routed $build 6_repair_hold }
    set before [cell_states]
    global_route -start_incremental
    repair_timing -hold -hold_margin $routed_hold_margin
    detailed_placement
    puts "repair: hold on routed wires, [destroy_changed_wires $before] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $reports/6_repair_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $route_layer_max
}

# SLEW ON THE LAST WIRES
# The reroutes above can lengthen a net that the first repair judged short, so the slews are judged once more on
# the wires as they stand, and a net still over its limit is repaired and routed again.
extract_routed $build 6_repair_slew
unset_case_analysis [get_ports scan_en]
set slew_violations [sta::max_slew_violation_count]
puts "repair: $slew_violations slew violations on the last wires"
if {$slew_violations > 0} {
    set before [cell_states]
    global_route -start_incremental
    repair_design -slew_margin 15 -cap_margin 15
    detailed_placement
    puts "repair: slew on the last wires, [destroy_changed_wires $before] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $reports/6_repair_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $route_layer_max
}
set_case_analysis 0 [get_ports scan_en]

write_db $build/6_repair.odb
