source checks/open_corner.tcl

set report_path $::env(CHECK_REPORT)
set sram_early_min 0.3
set sram_early_max 0.5
set clock_slew_max 0.5

set faults {}
set report [open $report_path w]
proc note {text} {
    puts $::report $text
    puts $text
}
note "clock report of $database at the $corner corner, parasitics $parasitics"

# CLOCK PINS BY GROUP
# A pin's latency is taken midway between its early and late arrival, so the derates cancel.
set block [ord::get_db_block]
set groups [dict create clk {} aclk {} macro {}]
set arrivals [dict create]
set early_clocked [dict create clk {} aclk {}]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set latest [get_property $pin arrival_max_rise]
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    if {$early eq "" || $latest eq ""} {
        lappend faults "$name has no rising clock arrival"
        continue
    }
    set latency [expr {($early + $latest) / 2.0}]
    dict set arrivals $name [list $early $latest]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
        dict lappend groups macro [list $name $latency]
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk aclk}} {
        lappend faults "$name is clocked by {$clocks}"
        continue
    }
    dict lappend groups [lindex $clocks 0] [list $name $latency]
    # A reset synchronizer's output stage is clocked early on purpose, by its own buffer (flow/cts.tcl)
    if {[string match reset_clock_* [get_full_name [get_nets -of_objects $pin]]]} {
        dict lappend early_clocked [lindex $clocks 0] $name
    }
}

proc summary {pins} {
    set values [lmap entry $pins { lindex $entry 1 }]
    set sorted [lsort -real -index 1 $pins]
    list [llength $values] [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values] [lindex $sorted 0 0] [lindex $sorted end 0]
}

# SKEW AND INSERTION DELAY
set means [dict create]
foreach clock {clk aclk} {
    set pins [dict get $groups $clock]
    if {![llength $pins]} {
        lappend faults "no registers on $clock"
        continue
    }
    lassign [summary $pins] count low mean high earliest latest
    set spread_low [tcl::mathfunc::min {*}[lmap entry $pins { lindex [dict get $arrivals [lindex $entry 0]] 0 }]]
    set spread_high [tcl::mathfunc::max {*}[lmap entry $pins { lindex [dict get $arrivals [lindex $entry 0]] 1 }]]
    dict set means $clock $mean
    note [format "%-5s registers %6d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns  with derates %.3f ns" \
        $clock $count $low $mean $high [expr {$high - $low}] [expr {$spread_high - $spread_low}]]
    note "      earliest $earliest"
    note "      latest   $latest"
    set early_names [dict get $early_clocked $clock]
    set rest {}
    foreach entry $pins {
        if {[lindex $entry 0] ni $early_names} { lappend rest $entry }
    }
    if {[llength $early_names] && [llength $rest]} {
        lassign [summary $rest] count low mean high earliest latest
        note [format "      %s without the %d early-clocked synchronizer stages: insertion min %.3f max %.3f ns  skew %.3f ns" \
            $clock [llength $early_names] $low $high [expr {$high - $low}]]
        note "      earliest of the rest $earliest"
    }
}
if {[dict exists $means clk] && [dict exists $means aclk]} {
    note [format "aclk branch against clk: mean %+.3f ns" [expr {[dict get $means aclk] - [dict get $means clk]}]]
}

# MACRO CLOCK PINS
# A macro's clock must lead the mean register arrival by the offset that covers the hold of its inputs.
set macros [dict get $groups macro]
if {![llength $macros]} { lappend faults "no macro clock pins" }
if {[dict exists $means clk]} {
    set worst_low ""
    set worst_high ""
    foreach entry [lsort -index 0 $macros] {
        lassign $entry name latency
        set early [expr {[dict get $means clk] - $latency}]
        note [format "macro %-75s latency %.3f ns  early by %+.3f ns" $name $latency $early]
        if {$worst_low eq "" || $early < $worst_low} { set worst_low $early }
        if {$worst_high eq "" || $early > $worst_high} { set worst_high $early }
        if {$corner eq "slow" && ($early < $sram_early_min || $early > $sram_early_max)} {
            lappend faults [format "macro clock %s is early by %.3f ns, outside %.1f to %.1f ns" $name $early \
                $sram_early_min $sram_early_max]
        }
    }
    if {$worst_low ne ""} {
        note [format "macro clocks early by %.3f to %.3f ns (target %.1f to %.1f ns at the slow corner)" \
            $worst_low $worst_high $sram_early_min $sram_early_max]
    }
}

# CLOCK TRANSITION
set clock_pins 0
set worst_slew 0.0
set worst_pin ""
set slow_pins 0
foreach pin [get_pins -of_objects [get_cells *]] {
    if {![sta::is_clock $pin]} continue
    incr clock_pins
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $clock_slew_max} { incr slow_pins }
}
if {!$clock_pins} { lappend faults "no pins on a clock network" }
note [format "clock pins %d  worst transition %.3f ns at %s" $clock_pins $worst_slew $worst_pin]
if {$slow_pins} { lappend faults "$slow_pins clock pins over $clock_slew_max ns of transition, worst $worst_slew ns at $worst_pin" }

# CLOCK TREE CELLS
# The walk starts at the clk port and passes only buffers and clock gates, by cell type, so that it counts
# the tree whatever its instances are named. A buffer is below the gates once any gate lies on its way back.
set above {}
set below {}
set gates 0
set tree_area 0.0
set other_loads {}
set clock_inputs {}
set pending {}
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    lappend faults "no net on the clk port, so the clock tree cells are not counted"
} else {
    lappend pending [list [$clock_port getNet] above]
}
set visited [dict create]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net side
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set type [$master getName]
        set lib_pin $type/[[$iterm getMTerm] getName]
        if {![dict exists $clock_inputs $lib_pin]} {
            set port [lindex [get_lib_pins -quiet */$lib_pin] 0]
            dict set clock_inputs $lib_pin [expr {$port ne "" && [get_property $port is_clock]}]
        }
        set clock_input [dict get $clock_inputs $lib_pin]
        if {[string match sg13g2_buf_* $type]} {
            dict incr $side $type
        } elseif {$type eq "sg13g2_slgcp_1" && $clock_input} {
            incr gates
        } else {
            if {!$clock_input} { dict incr other_loads $lib_pin }
            continue
        }
        set tree_area [expr {$tree_area + [ord::dbu_to_microns [$master getWidth]] * \
            [ord::dbu_to_microns [$master getHeight]]}]
        set next_side [expr {$type eq "sg13g2_slgcp_1" ? "below" : $side}]
        foreach output [$inst getITerms] {
            if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] $next_side]
            }
        }
    }
}

note [format "clock tree  buffers above the gates %d  below the gates %d  clock gates %d  cell area %.1f um2" \
    [tcl::mathop::+ 0 {*}[dict values $above]] [tcl::mathop::+ 0 {*}[dict values $below]] $gates $tree_area]
foreach {label counts} [list above $above below $below] {
    set cells [lmap type [lsort -dictionary [dict keys $counts]] { format "%s %d" $type [dict get $counts $type] }]
    note [format "      %-5s %s" $label [expr {[llength $cells] ? [join $cells "  "] : "none"}]]
}

# Inputs on the tree that take no clock, such as antenna diodes, are listed, because an inverter or a clock mux
# among them would end the walk early and leave its cells uncounted.
set others [lmap pin [lsort -dictionary [dict keys $other_loads]] {
    format "%s %d" $pin [dict get $other_loads $pin]
}]
note "      other loads [expr {[llength $others] ? [join $others "  "] : "none"}]"

# VERDICT
foreach fault $faults { note "FAIL $fault" }
note "clock report ($corner): [expr {[llength $faults] ? "FAIL ([llength $faults] faults)" : "PASS"}]"
close $report
exit [expr {[llength $faults] ? 1 : 0}]
