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

# VERDICT
foreach fault $faults { note "FAIL $fault" }
note "clock report ($corner): [expr {[llength $faults] ? "FAIL ([llength $faults] faults)" : "PASS"}]"
close $report
exit [expr {[llength $faults] ? 1 : 0}]
