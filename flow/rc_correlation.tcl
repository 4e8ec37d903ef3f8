source flow/config.tcl
source flow/libraries.tcl
source flow/corners.tcl
set build $::env(FLOW_BUILD)
set calibration $::env(CALIBRATION_BUILD)
set state $::env(CORRELATION_STATE)
set endpoint_count 100

# REVISION A
# Revision B's constraints on revision A's routed database. The functional file carries the 5% early and late
# derates on cells and nets that sign-off applies. The port budgets count from the tree's mean arrival once the
# tree is marked built, and they are read before any parasitics, as in the flow's stages, so that every state
# takes the same reference register.
read_db $build/7_final.odb
read_corners
set ::clock_tree_built 1
read_sdc constraints/fap_func.sdc
read_sdc constraints/fap_eco.sdc
set_propagated_clock [all_clocks]

# PARASITICS
switch $state {
    signoff {
        read_spef -corner slow $::env(ECO_BUILD)/base/parasitics/$slow_corner.spef
        read_spef -corner fast $::env(ECO_BUILD)/base/parasitics/$fast_corner.spef
    }
    before {
        read_spef $build/7_final.spef
    }
    after {
        source flow/rc_calibrated.tcl
        extract_calibrated $calibration 7_final
    }
    estimate_before {
        source $platform_dir/setRC.tcl
        set_routing_layers -signal $route_layer_min-$route_layer_max
        estimate_parasitics -global_routing
    }
    estimate_after {
        source flow/rc_calibrated.tcl
        set_calibrated_wire_values
        estimate_parasitics -global_routing
    }
    default {
        error "rc_correlation: unknown state $state"
    }
}

proc endpoint_object {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} { return $pin }
    return [get_ports $name]
}

# Worst slack of each endpoint, over the paths that end there: {name slack ...}
proc endpoint_slacks {delay scene count {names {}}} {
    set options [list -path_delay $delay -scenes $scene -endpoint_path_count 1 -group_path_count $count]
    if {[llength $names]} { lappend options -to [lmap name $names { endpoint_object $name }] }
    set slacks {}
    foreach path_end [find_timing_paths {*}$options] {
        set name [get_full_name [$path_end pin]]
        set slack [get_property $path_end slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
    }
    return $slacks
}

proc worst {figures count order} {
    set pairs [lsort -real -index 1 $order [lmap {name value} $figures { list $name $value }]]
    return [concat {*}[lrange $pairs 0 $count-1]]
}

# FIGURES
# Sign-off's extraction chooses the endpoints and pins, and every other state reports the same ones. Slews are
# the greater of the two corners, which is the slow one's wherever they are large.
set cell_pins [get_pins -of_objects [get_cells *]]
set slews {}
foreach pin $cell_pins {
    set slew [get_property $pin slew_max]
    if {$slew ne ""} { lappend slews [get_full_name $pin] $slew }
}
if {$state eq "signoff"} {
    set setup [worst [endpoint_slacks max slow $endpoint_count] $endpoint_count -increasing]
    set hold [worst [endpoint_slacks min fast $endpoint_count] $endpoint_count -increasing]
    set transition [worst $slews $endpoint_count -decreasing]
    report_check_types -max_slew -scenes fast -max_count 1 -digits 3 > $calibration/signoff_fast_slew.txt
} else {
    set chosen [open $calibration/figures_signoff.txt]
    set names {setup {} hold {} transition {}}
    while {[gets $chosen line] >= 0} {
        lassign [split $line \t] figure name
        if {[dict exists $names $figure]} { dict lappend names $figure $name }
    }
    close $chosen
    set setup [endpoint_slacks max slow [expr {10 * $endpoint_count}] [dict get $names setup]]
    set hold [endpoint_slacks min fast [expr {10 * $endpoint_count}] [dict get $names hold]]
    set all_slews [dict create {*}$slews]
    set transition [concat {*}[lmap name [dict get $names transition] { list $name [dict get $all_slews $name] }]]
}

set output [open $calibration/figures_$state.txt w]
foreach {figure values} [list setup $setup hold $hold transition $transition] {
    foreach {name value} $values { puts $output "$figure\t$name\t[format %.4f $value]" }
}
puts $output "design\twns_slow\t[format %.4f [worst_slack -max -scene slow]]"
puts $output "design\twhs_fast\t[format %.4f [worst_slack -min -scene fast]]"
puts $output "design\tworst_slew\t[format %.4f [tcl::mathfunc::max {*}[dict values $slews]]]"
close $output
