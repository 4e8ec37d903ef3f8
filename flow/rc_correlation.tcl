source flow/config.tcl
source flow/libraries.tcl
source flow/corners.tcl
set build $::env(FLOW_BUILD)
set calibration $::env(CALIBRATION_BUILD)
set state $::env(CORRELATION_STATE)
set endpoint_count 100

# LAYOUT, MODE AND FIGURES
# Revision A in the functional mode, with setup at slow and hold at fast, unless the environment names another
# layout, the folder of sign-off's SPEFs for it, a mode, the figures as name, path delay and corner, and one
# corner to time alone.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set layout [setting CORRELATION_LAYOUT $build/7_final]
set signoff_parasitics [setting CORRELATION_SIGNOFF $::env(ECO_BUILD)/base/parasitics]
set mode [setting CORRELATION_MODE func]
set figures [setting CORRELATION_FIGURES {setup max slow hold min fast}]
set suffix [setting CORRELATION_SUFFIX ""]
set corner [setting CORRELATION_CORNER ""]
if {$mode ni {func shift} || $corner ni {"" slow fast}} { error "rc_correlation: unknown mode $mode or corner $corner" }
foreach {figure delay scene} $figures {
    if {$delay ni {max min} || $scene ni {slow fast}} { error "rc_correlation: cannot read figure $figure $delay $scene" }
}
set transition_figure transition
if {$corner ne ""} {
    set figures [concat {*}[lmap {figure delay scene} $figures { if {$scene ne $corner} continue; list $figure $delay $scene }]]
    set transition_figure transition_$corner
}

# ROUTED LAYOUT
# Revision B's constraints on the routed database. Each mode's file carries the 5% early and late derates on
# cells and nets that sign-off applies. The port budgets count from the tree's mean arrival once the tree is
# marked built, and they are read before any parasitics, as in the flow's stages, so that every state takes the
# same reference register.
read_db $layout.odb
if {$corner eq ""} {
    read_corners
} else {
    # With both corners loaded, the port budgets take the register nearest the mean arrival over both corners,
    # which in shift mode is not the one that a session of one corner takes. Sign-off times one corner a session.
    set cell_corner [set ${corner}_corner]
    set macro_corner [expr {$corner eq "fast" ? $fast_macro_corner : $slow_corner}]
    define_corners $corner
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $macro_masters { read_liberty -corner $corner [macro_view $master lib $macro_corner] }
}
set ::clock_tree_built 1
read_sdc constraints/fap_$mode.sdc
read_sdc constraints/fap_eco.sdc
set_propagated_clock [all_clocks]

# PARASITICS
switch $state {
    signoff {
        if {$corner eq ""} {
            read_spef -corner slow $signoff_parasitics/$slow_corner.spef
            read_spef -corner fast $signoff_parasitics/$fast_corner.spef
        } else {
            read_spef -corner $corner $signoff_parasitics/$cell_corner.spef
        }
    }
    before {
        read_spef $build/7_final.spef
    }
    after {
        # A session of one corner reads what a session of both corners extracted before it.
        if {$corner eq ""} {
            source flow/rc_calibrated.tcl
            extract_calibrated $calibration 7_final
        } else {
            read_spef -corner $corner $calibration/7_final_$corner.spef
        }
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
# the greater of the two corners, which is the slow one's wherever they are large, or the one corner's.
set cell_pins [get_pins -of_objects [get_cells *]]
set slews {}
foreach pin $cell_pins {
    set slew [get_property $pin slew_max]
    if {$slew ne ""} { lappend slews [get_full_name $pin] $slew }
}
set values {}
if {$state eq "signoff"} {
    foreach {figure delay scene} $figures {
        dict set values $figure [worst [endpoint_slacks $delay $scene $endpoint_count] $endpoint_count -increasing]
    }
    dict set values $transition_figure [worst $slews $endpoint_count -decreasing]
    if {$corner eq ""} {
        report_check_types -max_slew -scenes fast -max_count 1 -digits 3 > $calibration/signoff_fast_slew$suffix.txt
    }
} else {
    set chosen [open $calibration/figures_signoff$suffix.txt]
    set names [dict create {*}[concat {*}[lmap {figure delay scene} $figures { list $figure {} }]] $transition_figure {}]
    while {[gets $chosen line] >= 0} {
        lassign [split $line \t] figure name
        if {[dict exists $names $figure]} { dict lappend names $figure $name }
    }
    close $chosen
    foreach {figure delay scene} $figures {
        dict set values $figure [endpoint_slacks $delay $scene [expr {10 * $endpoint_count}] [dict get $names $figure]]
    }
    set all_slews [dict create {*}$slews]
    set transition_names [dict get $names $transition_figure]
    dict set values $transition_figure [concat {*}[lmap name $transition_names { list $name [dict get $all_slews $name] }]]
}

set output [open $calibration/figures_$state$suffix.txt w]
dict for {figure figure_values} $values {
    foreach {name value} $figure_values { puts $output "$figure\t$name\t[format %.4f $value]" }
}
# design's worst, named by side and corner
foreach {figure delay scene} $figures {
    set key [expr {$delay eq "max" ? "wns" : "whs"}]_$scene
    puts $output "design\t$key\t[format %.4f [worst_slack -$delay -scene $scene]]"
}
puts $output "design\t[string map {transition worst_slew} $transition_figure]\t[format %.4f [tcl::mathfunc::max {*}[dict values $slews]]]"
close $output
