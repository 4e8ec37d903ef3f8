# The registers' preset and clear arcs are off by default, so a path from a reset synchronizer through a clear pin
# to a macro pin or a register of the other clock has no check. They are turned on before the design is read.
set sta_preset_clear_arcs_enabled 1

# The first constraints file goes to the common loader, the rest are read after it.
set sdc_files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/fap_func.sdc"}]
set ::env(CHECK_SDC) [lindex $sdc_files 0]
source checks/open_corner.tcl
foreach file [lrange $sdc_files 1 end] { read_sdc $file }

set report_path $::env(CHECK_REPORT)
set synchronizers {u_core_reset_sync clk u_axi_reset_sync aclk}
set listed 3

set faults {}
set report [open $report_path w]
proc note {text} {
    puts $::report $text
    puts $text
}
note "reset paths of $database at the $corner corner, parasitics $parasitics, constraints $sdc_files"
if {!$::sta_preset_clear_arcs_enabled} { lappend faults "the preset and clear arcs are off" }

# PRESET AND CLEAR PINS
# A pin counts when its cell has a set or clear arc from it, and the arc's outputs are the second waypoint, so a
# path that only ends at the pin (recovery and removal) is left out.
set arc_pins [dict create]
set reset_inputs {}
set reset_outputs {}
foreach cell [get_cells *] {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} continue
    set lib_name [get_name $lib_cell]
    if {![dict exists $arc_pins $lib_name]} {
        set arcs {}
        foreach arc_set [$lib_cell timing_arc_sets] {
            if {[$arc_set role] eq "Reg Set/Clr"} { lappend arcs [get_name [$arc_set from]] [get_name [$arc_set to]] }
        }
        dict set arc_pins $lib_name $arcs
    }
    foreach {from to} [dict get $arc_pins $lib_name] {
        lappend reset_inputs {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == $from"]
        lappend reset_outputs {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == $to"]
    }
}
set reset_inputs [lsort -unique $reset_inputs]
set reset_outputs [lsort -unique $reset_outputs]
note "preset and clear pins [llength $reset_inputs], their outputs [llength $reset_outputs]"
if {![llength $reset_inputs]} { lappend faults "no cell has a preset or clear arc" }

# REGISTERS EACH RESET CLEARS
# A register of the launching clock that the other reset clears keeps its contents through this reset, so a path
# into it is judged as a class of its own.
set cleared [dict create]
foreach {instance clock} $synchronizers {
    dict set cleared $instance {}
    if {![llength $reset_inputs] || ![llength [get_clocks -quiet $clock]]} continue
    foreach end [find_timing_paths -from [get_cells $instance.*] -to $reset_inputs -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1] {
        dict set cleared $instance [get_full_name [get_cells -of_objects [$end pin]]] 1
    }
    note "$instance clears [dict size [dict get $cleared $instance]] cells"
}
proc synchronizer_of {start} {
    foreach {instance clock} $::synchronizers {
        if {[string match $instance.* $start]} { return $instance }
    }
    return ""
}

# PATHS THROUGH THE ARCS
# One search per launching clock, since a search keeps only the worst path to an endpoint and the other clock's
# reset may reach the same register. A class keeps the worst of the two.
proc endpoint_class {end launch start} {
    set pin [$end pin]
    if {[get_property $pin is_port]} { return port }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::macro_masters} { return macro }
    set capture [$end target_clk]
    if {$capture ne "NULL" && [get_name $capture] in {clk aclk} && [get_name $capture] ne $launch} { return other }
    set own [synchronizer_of $start]
    set name [get_full_name $cell]
    if {$own ne "" && ![dict exists $::cleared $own $name]} {
        foreach {instance clock} $::synchronizers {
            if {$instance ne $own && [dict exists $::cleared $instance $name]} { return kept }
        }
    }
    return same
}

# Each class: its label in the table, and its words in a fault
set classes {
    macro {"macro pins" "to a macro pin"}
    other {"other clock" "to a register of the other clock"}
    kept {"other reset" "to a register of the same clock under the other reset"}
    all {"all" "through a preset or clear arc"}
}
set paths [dict create]
set starts [dict create]
foreach launch {clk aclk} {
    if {![llength $reset_inputs]} break
    if {![llength [get_clocks -quiet $launch]]} {
        lappend faults "no clock $launch"
        continue
    }
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -from [get_clocks $launch] -through $reset_inputs -through $reset_outputs \
            -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            set slack [sta::time_sta_ui [$end slack]]
            set start [get_property $end startpoint]
            if {![get_property $start is_port]} { set start [get_cells -of_objects $start] }
            set start [get_full_name $start]
            set endpoint [get_full_name [$end pin]]
            dict incr starts $start
            set class [endpoint_class $end $launch $start]
            foreach key [expr {$class in {macro other kept} ? [list $class all] : "all"}] {
                if {[dict exists $paths $key,$check $endpoint]} {
                    if {[lindex [dict get $paths $key,$check $endpoint] 0] <= $slack} continue
                }
                dict set paths $key,$check $endpoint [list $slack $start $launch]
            }
        }
    }
}

# STARTPOINTS
foreach {instance clock} $synchronizers {
    set found [lsearch -all -inline -glob [dict keys $starts] $instance.*]
    if {![llength $found]} {
        lappend faults "no path through a preset or clear arc starts at $instance ($clock)"
        continue
    }
    note "start $instance: [join [lsort $found] {  }]"
}
set others [lmap start [dict keys $starts] {
    if {[lsearch -exact [dict keys $synchronizers] [lindex [split $start .] 0]] >= 0} continue
    set start
}]
if {[llength $others]} {
    note "other starts [llength $others]: [join [lrange [lsort $others] 0 [expr {$listed - 1}]] {  }]"
}

# WORST SLACK BY CLASS
foreach {class words} $classes {
    lassign $words label phrase
    set figures {}
    foreach check {setup hold} {
        set entries {}
        if {[dict exists $paths $class,$check]} {
            dict for {endpoint entry} [dict get $paths $class,$check] { lappend entries [list {*}$entry $endpoint] }
        }
        set entries [lsort -real -index 0 $entries]
        dict set paths $class,$check $entries
        if {![llength $entries]} {
            lappend faults "no $check path $phrase"
            lappend figures [format "%-5s %10s %5d ends" $check none 0]
            continue
        }
        lassign [lindex $entries 0] slack start launch endpoint
        lappend figures [format "%-5s %+7.3f ns %5d ends" $check $slack [llength $entries]]
        if {$slack < 0} {
            set missing [llength [lmap entry $entries { if {[lindex $entry 0] >= 0} continue; set entry }]]
            lappend faults [format "%s slack %.3f ns %s, at %s (%d of %d endpoints below 0)" $check $slack \
                $phrase $endpoint $missing [llength $entries]]
        }
    }
    note [format "reset paths %-4s %-11s %s" $corner $label [join $figures "  "]]
}

# WORST ENDPOINTS
foreach {class words} $classes {
    set label [lindex $words 0]
    foreach check {setup hold} {
        foreach entry [lrange [dict get $paths $class,$check] 0 [expr {$listed - 1}]] {
            lassign $entry slack start launch endpoint
            note [format "      %-11s %-5s %+8.3f  %s  from %s" $label $check $slack $endpoint $start]
        }
    }
}

# ENDPOINTS OF THE JUDGED CLASSES, EVERY MISS AND THE PORTS
set end_file [open [file rootname $report_path]_ends.txt w]
foreach class {macro other kept all} {
    foreach check {setup hold} {
        foreach entry [dict get $paths $class,$check] {
            lassign $entry slack start launch endpoint
            if {$class eq "all" && $slack >= 0 && [string first / $endpoint] >= 0} continue
            puts $end_file [format "%-5s %-5s %+8.3f  %s  from %s" $class $check $slack $endpoint $start]
        }
    }
}
close $end_file

# WORST PATH OF EACH CLASS
set path_file [file rootname $report_path]_paths.txt
file delete $path_file
foreach {class words} $classes {
    foreach {check delay} {setup max hold min} {
        set entries [dict get $paths $class,$check]
        if {![llength $entries]} continue
        lassign [lindex $entries 0] slack start launch endpoint
        set file [open $path_file a]
        puts $file "[lindex $words 0], $check"
        close $file
        set target [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
        report_checks -from [get_clocks $launch] -through $reset_inputs -through $reset_outputs \
            -to $target -path_delay $delay -format full_clock_expanded -fields {fanout cap slew} \
            -digits 3 >> $path_file
    }
}
note "worst paths in $path_file"

# VERDICT
foreach fault $faults { note "FAIL $fault" }
note "reset paths ($corner): [expr {[llength $faults] ? "FAIL ([llength $faults] faults)" : "PASS"}]"
close $report
exit [expr {[llength $faults] ? 1 : 0}]
