source flow/config.tcl
source flow/libraries.tcl
source flow/corners.tcl
source flow/incremental.tcl
source flow/finish.tcl
set base $::env(FLOW_BUILD)
set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports

# REVISION A
# Revision A's routed database under revision B's constraints. Its wires are timed on sign-off's own extraction,
# with its via resistances and 1.12 times the capacitance at slow, which reads slews up to 0.24 ns above the flow's
# extraction on the same wires.
open_clocked_stage $base/7_final.odb
read_sdc constraints/fap_eco.sdc
set_dont_use $repair_dont_use
set block [ord::get_db_block]
remove_fillers
read_spef -corner slow $build/base/parasitics/${slow_corner}.spef
read_spef -corner fast $build/base/parasitics/${fast_corner}.spef

# FROZEN CLOCK TREE
# The clock nets and the buffers and gates that drive them are dont_touch, so no repair resizes or buffers them.
set frozen_cells 0
set frozen_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    incr frozen_nets
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || [[$iterm getInst] isDoNotTouch]} continue
        [$iterm getInst] setDoNotTouch 1
        incr frozen_cells
    }
}
puts "eco: clock tree of $frozen_nets nets and $frozen_cells cells frozen"

# VIOLATIONS BEFORE
# scan_en is freed, since its tree switches in shift mode and scan hops are timed there.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_eco_before_electrical.txt
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 3 > $reports/8_eco_before_hold_$corner.txt
}
set before [cell_states]
global_route -start_incremental

# Every cell of revision A is locked while the repairs run, which would else push neighbours aside to make room.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}

# TRANSITIONS, CONSTANT NETS
# The timer sees no edge behind a tie cell, so the slew it gives on such a net is the wire's alone, while sign-off
# adds the driver's own (0.60 ns here, 0.99 ns at sign-off, on a reset tree of the output FIFO). Where the wire
# alone gives more than constant_wire_slew, the net is long and its driver is made the largest of its kind.
set constant_wire_slew 0.3
set constant_drivers 0
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} continue
    set net [get_nets -quiet -of_objects $pin]
    set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
    if {![llength $net] || $inst eq "NULL" || [$inst isDoNotTouch]} continue
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} continue
    set slews [lmap load [get_pins -of_objects $net -filter "direction == input"] { get_property $load slew_max }]
    if {[tcl::mathfunc::max 0 {*}$slews] <= $constant_wire_slew} continue
    replace_cell [get_cells [$inst getName]] sg13g2_${kind}_16
    incr constant_drivers
}
puts "eco: $constant_drivers drivers of constant nets made size 16"

# TRANSITIONS, DRIVERS
# A driver whose load sees more than the target slew takes the next larger size of its own function first, which
# changes no wire. The target keeps 10% of the limit in hand for the nets that are rerouted later.
set slew_target 0.72
proc next_size {master} {
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> function size]} { return "" }
    set larger {}
    foreach cell [get_lib_cells -quiet ${function}_*] {
        set name [get_name $cell]
        if {[regexp "^${function}_(\\d+)\$" $name -> other] && $other > $size && $name ni $::repair_dont_use} {
            lappend larger [list $other $name]
        }
    }
    if {![llength $larger]} { return "" }
    return [lindex [lsort -integer -index 0 $larger] 0 1]
}
set resized_drivers 0
for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach pin [get_pins -of_objects [get_cells *]] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $slew_target} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_name [get_cells -of_objects $driver]] 1
        }
    }
    set count 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        set larger [next_size [[$inst getMaster] getName]]
        if {$larger eq ""} continue
        replace_cell [get_cells $name] $larger
        incr count
    }
    puts "eco: round $round, [dict size $drivers] drivers over $slew_target ns, $count resized"
    incr resized_drivers $count
    if {$count == 0} break
}

# TRANSITIONS, BUFFERS
# What resizing leaves, long nets and macro outputs among them, is buffered.
repair_design -slew_margin 10 -cap_margin 10
report_check_types -max_slew -max_capacitance -violators > $reports/8_eco_after_electrical.txt

# HOLD
# Delay cells go in at the endpoints, at both corners, for 30 ps beyond the 60 ps of uncertainty.
repair_timing -hold -hold_margin 0.03

# SETUP
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.0 -skip_last_gasp -skip_gate_cloning -skip_cell_moves
report_checks -path_delay max -scenes slow -group_path_count 20 -digits 3 > $reports/8_eco_after_setup.txt

# LEGALIZATION
# Resized cells are freed to move, and every other cell of revision A stays locked, so only they and new cells move.
set locked [lmap inst $locked {
    if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
        continue
    }
    set inst
}]
proc legalize_unlocked {locked} {
    foreach inst $locked { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}
legalize_unlocked $locked

# REROUTE
puts "eco: [destroy_changed_wires $before] nets rerouted"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/8_eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $route_layer_max

# ANTENNAS
# Only rerouted nets can have changed their antenna ratios. They are judged on the detailed wires, since a repair
# on global routes also bridges nets of revision A that routed clean, and mended with diodes, in up to three rounds.
for {set round 0} {$round < 3} {incr round} {
    check_antennas -report_file $reports/8_eco_antenna_round$round.rpt
    if {[file size $reports/8_eco_antenna_round$round.rpt] == 0} break
    set before_diodes [cell_states]
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -diode_only -ratio_margin 20
    legalize_unlocked $locked
    puts "eco: antenna round $round, [destroy_changed_wires $before_diodes] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $reports/8_eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $route_layer_max
}

# CHANGES
# Against revision A, fill cells aside
lassign [cell_changes $before] added resized moved removed

fill_and_write $build $reports 8_eco
routed_reports $reports 8_eco
set_case_analysis 0 [get_ports scan_en]
routed_summary $reports/8_eco_summary.txt [list cells_added $added cells_resized $resized \
    cells_added_resized [expr {$added + $resized}] cells_moved $moved \
    cells_removed $removed drivers_resized $resized_drivers]
