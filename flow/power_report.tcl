# WORKLOAD ACTIVITY
# The simulator writes the toggles of the block's nets, and read_saif finds pins only, so each net's record is
# written again for every pin on that net and the copy is read. A datapath net is X until the first data reaches
# it, and that time is shared between 0 and 1 as the rest of the run is, so that the duty counts only known time.
set saif $::env(POWER_SAIF)
set saif_scope $::env(POWER_SAIF_SCOPE)
if {![file exists $saif]} { error "power report: no activity file $saif" }
proc saif_name {name} { regsub -all {[^A-Za-z0-9_]} $name {\\&} }
proc plain_name {name} { regsub -all {\\(.)} $name {\1} }

set block [ord::get_db_block]
set input [open $saif]
set header {}
set blocks {}
set instances {}
set pin_records {}
set port_records {}
set nets_read 0
set nets_found 0
set unknown_time 0.0
set net_record {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)}
while {[gets $input line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\((TIMESCALE|DURATION) } $line]} {
        lappend header $line
        continue
    }
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
        if {[join $instances /] eq $saif_scope} {
            error "power report: an instance $name below scope $saif_scope in $saif"
        }
        lappend blocks instance
        lappend instances [plain_name $name]
        continue
    }
    if {$line eq "(NET"} {
        lappend blocks net
        continue
    }
    if {$line eq ")"} {
        if {[lindex $blocks end] eq "instance"} { set instances [lrange $instances 0 end-1] }
        set blocks [lrange $blocks 0 end-1]
        continue
    }
    if {[lindex $blocks end] ne "net" || [join $instances /] ne $saif_scope} continue
    if {![regexp $net_record $line -> name low high unknown toggles]} {
        error "power report: unread line in $saif: $line"
    }
    incr nets_read
    set net [$block findNet [plain_name $name]]
    if {$net eq "NULL"} continue
    incr nets_found
    set unknown_time [expr {$unknown_time + $unknown}]
    set known [expr {$low + $high}]
    set high_share [expr {$known ? double($high) / $known : 0.5}]
    set high [expr {round($high_share * ($known + $unknown))}]
    set low [expr {$known + $unknown - $high}]
    set values "(T0 $low) (T1 $high) (TX 0) (TC $toggles)"
    foreach bterm [$net getBTerms] { lappend port_records "([saif_name [$bterm getName]] $values)" }
    foreach iterm [$net getITerms] {
        dict lappend pin_records [[$iterm getInst] getName] "([saif_name [[$iterm getMTerm] getName]] $values)"
    }
}
close $input
if {!$nets_read} { error "power report: no nets under scope $saif_scope in $saif" }
if {![regexp {\(DURATION (\S+)\)} $header -> duration]} { error "power report: no duration in $saif" }
set unknown_share [expr {$nets_found ? $unknown_time / ($duration * $nets_found) : 0.0}]
puts [format "power report: %d of %d nets found in the database, X for %.1f%% of their time" $nets_found \
    $nets_read [expr {100.0 * $unknown_share}]]

set pin_saif [file rootname $::env(POWER_REPORT)]_pins.saif
set output [open $pin_saif w]
puts $output "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )"
puts $output [join $header \n]
puts $output "(INSTANCE block\n(NET\n[join $port_records \n]\n)"
dict for {instance records} $pin_records {
    puts $output "(INSTANCE [saif_name $instance]\n(NET\n[join $records \n]\n)\n)"
}
puts $output ")\n)"
close $output
read_saif -scope block $pin_saif

# ANNOTATED SHARE
# The simulated netlist is the database's own, so every pin takes an activity from the file. A share under 99%
# means that the scope or the netlist does not match, and the report stops.
set minimum_share 0.99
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
# A walk from the clock ports splits the clock group into the tree above the gates, the gates and the tree below
# them. On the ungated tree and on the generated clock aclk the timer keeps its own clock rate in place of the
# simulated one, and the report counts those clock loads.
set tree_above {}
set gates {}
set tree_below {}
set clock_loads 0
set timer_loads 0
set pending {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} continue
    foreach port [get_property $clock sources] { lappend pending [list [get_nets -of_objects $port] 0] }
}
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net gated
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        incr clock_loads
        if {[lindex [get_property $load activity] 2] ni {saif vcd user}} { incr timer_loads }
        set cell [get_cells -of_objects $load]
        set lib_cell [get_lib_cells -of_objects $cell]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_property $lib_cell is_clock_gate]} {
            lappend gates $cell
            lappend pending [list [get_nets -of_objects $output] 1]
        } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            if {$gated} { lappend tree_below $cell } else { lappend tree_above $cell }
            lappend pending [list [get_nets -of_objects $output] $gated]
        }
    }
}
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
puts $report "activity_duration $duration x [lindex [regexp -inline {\(TIMESCALE ([^)]*)\)} $header] 1]"
puts $report [format "activity_nets %d of %d found, X for %.1f%% of their time" $nets_found $nets_read \
    [expr {100.0 * $unknown_share}]]
puts $report [format "annotated_pins %d of %d (%.1f%%)" $pin_annotated $pin_total [expr {100.0 * $annotated_share}]]
puts $report "clock_loads_at_timer_rate $timer_loads of $clock_loads"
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
