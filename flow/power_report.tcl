# WORKLOAD ACTIVITY
set saif $::env(POWER_SAIF)
set saif_scope $::env(POWER_SAIF_SCOPE)
if {![file exists $saif]} { error "power report: no activity file $saif" }
read_saif -scope $saif_scope $saif

# ANNOTATED SHARE
# The stages after the simulated netlist add tree, port and repair buffers, a few percent of the pins. A share
# under 80% means that the scope or the netlist does not match, and the report stops.
set minimum_share 0.80
with_output_to_variable annotation { report_activity_annotation }
set pin_counts {}
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} { dict set pin_counts $origin $count }
}
if {![dict exists $pin_counts unannotated]} { error "power report: no annotation summary in\n$annotation" }
set pin_total [tcl::mathop::+ {*}[dict values $pin_counts]]
set pin_annotated [expr {$pin_total - [dict get $pin_counts unannotated]}]
set annotated_share [expr {$pin_total ? double($pin_annotated) / $pin_total : 0.0}]
puts [format "power report: %d of %d pins annotated from %s (%.1f%%)" $pin_annotated $pin_total $saif \
    [expr {100.0 * $annotated_share}]]
if {$annotated_share < $minimum_share} {
    error [format "power report: annotated share %.1f%% is below %.0f%%, so scope %s does not fit this netlist" \
        [expr {100.0 * $annotated_share}] [expr {100.0 * $minimum_share}] $saif_scope]
}

# CLOCK NETWORK
# Tree buffers inserted after the simulated netlist have no activity of their own, and the timer would give them
# the full clock rate, also below a gate that is mostly closed. Each unannotated pin takes the activity of the
# nearest annotated pin above it: a clock gate output, a buffer that was simulated, or the clock port. A gate
# output without activity passes on the activity above the gate and is counted in the report.
proc annotated {pin} {
    expr {[lindex [get_property $pin activity] 2] in {saif vcd user}}
}

# Every activity is read before any is set, since each set makes the timer propagate them all again.
set tree_above {}
set gates {}
set tree_below {}
set fills {}
set unannotated_gates 0
set pending {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} continue
    foreach port [get_property $clock sources] {
        lappend pending [list [get_nets -of_objects $port] [get_property $port activity] 0]
    }
}
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net net_activity gated
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set activity $net_activity
        set cell [get_cells -of_objects $load]
        set lib_cell [get_lib_cells -of_objects $cell]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_property $lib_cell is_clock_gate]} {
            lappend gates $cell
            if {[annotated $output]} {
                set gate_activity [get_property $output activity]
            } else {
                incr unannotated_gates
                set gate_activity $net_activity
            }
            lappend pending [list [get_nets -of_objects $output] $gate_activity 1]
            continue
        }
        if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} continue
        if {$gated} { lappend tree_below $cell } else { lappend tree_above $cell }
        foreach pin [list $load $output] {
            if {[annotated $pin]} {
                set activity [get_property $pin activity]
                continue
            }
            lassign $activity density duty
            if {$pin eq $output && [get_property $lib_cell is_inverter]} { set activity [list $density [expr {1.0 - $duty}]] }
            lappend fills $pin $activity
        }
        lappend pending [list [get_nets -of_objects $output] $activity $gated]
    }
}
foreach {pin activity} $fills {
    lassign $activity density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
set filled_pins [expr {[llength $fills] / 2}]
if {![llength $gates] && ![llength $tree_above]} { error "power report: no clock network found below the clock ports" }

# POWER BY GROUP
with_output_to_variable power_text { report_power -digits 6 }
set power {}
foreach line [split $power_text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set power $group [list $internal $switching $leakage $total]
    }
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $power $group]} { error "power report: no $group line in\n$power_text" }
}
proc milliwatts {watts} { format %.3f [expr {1e3 * $watts}] }
proc power_row {name values {cells ""}} {
    lassign $values internal switching leakage total
    format "%-24s %8s %12s %12s %12s %12s" $name $cells [milliwatts $internal] [milliwatts $switching] \
        [milliwatts $leakage] [milliwatts $total]
}
proc group_values {group} {
    dict get $::power $group
}
proc cell_power {cells} {
    set sums {0 0 0 0}
    foreach cell $cells {
        set sums [lmap sum $sums value [sta::instance_power $cell [sta::cmd_scene]] { expr {$sum + $value} }]
    }
    return $sums
}

# REPORT
set heading [format "%-24s %8s %12s %12s %12s %12s" group cells internal_mw switching_mw leakage_mw total_mw]
set report [open $::env(POWER_REPORT) w]
puts $report "corner typ_1p20V_25C"
puts $report "database $::env(POWER_DB)"
puts $report "parasitics [expr {$::env(POWER_SPEF) ne "" ? $::env(POWER_SPEF) : "estimated from placement"}]"
puts $report "activity $saif (scope $saif_scope)"
puts $report [format "annotated_pins %d of %d (%.1f%%)" $pin_annotated $pin_total [expr {100.0 * $annotated_share}]]
puts $report "clock_pins_filled $filled_pins"
puts $report "clock_gates_unannotated $unannotated_gates"
puts $report ""
puts $report $heading
puts $report [power_row clock_network [group_values Clock]]
puts $report [power_row registers [group_values Sequential]]
puts $report [power_row logic [group_values Combinational]]
puts $report [power_row macros [group_values Macro]]
puts $report [power_row total [group_values Total]]
puts $report ""
puts $report $heading
set clock_sum {0 0 0 0}
foreach {name cells} [list tree_above_gates $tree_above gates $gates tree_below_gates $tree_below] {
    set values [cell_power $cells]
    set clock_sum [lmap sum $clock_sum value $values { expr {$sum + $value} }]
    puts $report [power_row $name $values [llength $cells]]
}
set clock_cells [expr {[llength $tree_above] + [llength $gates] + [llength $tree_below]}]
puts $report [power_row clock_network_found $clock_sum $clock_cells]
close $report
puts "power report: [file normalize $::env(POWER_REPORT)]"

# The walk from the clock ports and the timer's own clock group must agree, or the split above misses cells.
set clock_group [lindex [dict get $power Clock] 3]
set clock_found [lindex $clock_sum 3]
if {abs($clock_found - $clock_group) > 0.01 * $clock_group} {
    error [format "power report: the clock cells found below the ports give %s mW, the clock group %s mW" \
        [milliwatts $clock_found] [milliwatts $clock_group]]
}
