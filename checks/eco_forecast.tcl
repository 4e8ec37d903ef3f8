source checks/open_corner.tcl

set report [open $::env(CHECK_REPORT) w]
set transition_limit 0.8
set hold_margin 0.020
puts $report "corner $corner"
puts $report "database $database"
puts $report "parasitics $parasitics"
puts $report "worst_hold [format %.3f [worst_slack -min]]"
puts $report "worst_setup [format %.3f [worst_slack -max]]"

# TRANSITION
# The worst pin of each net over the revision's limit
set worst [dict create]
foreach pin [get_pins -of_objects [get_cells *]] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $transition_limit} continue
    set net [get_nets -quiet -of_objects $pin]
    set name [expr {[llength $net] ? [get_full_name $net] : [get_full_name $pin]}]
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slew [get_full_name $pin]]
    }
}
foreach port [get_ports *] {
    set slew [get_property $port slew_max]
    if {$slew ne "" && $slew > $transition_limit} { dict set worst [get_full_name $port] [list $slew port] }
}
puts $report "section transition over $transition_limit ns"
puts $report "count [dict size $worst]"
foreach {name entry} [lsort -stride 2 -real -decreasing -index {1 0} $worst] {
    puts $report [format "%.3f %s %s" [lindex $entry 0] $name [lindex $entry 1]]
}

# HOLD
# The revision adds 20 ps of hold uncertainty, so every endpoint under 20 ps of slack now will need work.
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_margin]
puts $report "section hold slack under $hold_margin ns"
puts $report "count [llength $ends]"
foreach path_end [lsort -real -index 0 [lmap end $ends { list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] }]] {
    puts $report [format "%.3f %s" {*}$path_end]
}
puts $report "end"
close $report
