# EARLY MACRO CLOCKS
set macro_clock_lead 0.4
set macro_clock_tolerance 0.04
set macro_buffer_delay 0.15
set macro_wire_delay_per_um 0.0002
set macro_clock_buffer sg13g2_buf_8
set cts_cluster_size 8

proc slow_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2}
}
proc ungated {inst} {
    while {1} {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {[$net getName] eq "clk"} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
    }
}
# The tree nets in order of how near they bring a pin at (x, y) to the target arrival, nearer nets first on a tie
proc rank_tree_nets {candidates x y target} {
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net arrival net_x net_y
        if {[llength [$net getITerms]] > $::cts_cluster_size} continue
        set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
        set expected [expr {$arrival + $::macro_buffer_delay + $::macro_wire_delay_per_um * $distance}]
        lappend ranked [list [expr {abs($expected - $target) + 0.0002 * $distance}] $net $expected]
    }
    if {![llength $ranked]} { error "no tree net left for a macro clock" }
    lmap entry [lsort -real -index 0 $ranked] { lrange $entry 1 2 }
}

proc tree_nets {} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]] || ![ungated $inst]} continue
        set output [$inst findITerm X]
        lassign [$output getAvgXY] found x y
        lappend candidates [list [$output getNet] [slow_arrival [get_pins [$inst getName]/X]] $x $y]
    }
    return $candidates
}

# A macro whose lead is off by more than macro_clock_tolerance tries the few tree nets that the error of the last
# choice points to, as measured, and keeps the best. Its buffer is dont_touch in between.
proc correct_macro_clocks {} {
    set mean [mean_clock_arrival clk slow]
    set candidates [tree_nets]
    dict for {name entry} $::macro_buffers {
        lassign $entry buffer expected x y
        set pin [get_pins [[lindex [dict get $::by_macro $name] 0] getName]]
        set arrival [slow_arrival $pin]
        set best_error [expr {abs($mean - $arrival - $::macro_clock_lead)}]
        if {$best_error < $::macro_clock_tolerance} continue
        set best [list [[$buffer findITerm A] getNet] $expected]
        set target [expr {$mean - $::macro_clock_lead - ($arrival - $expected)}]
        set cell [get_cells [$buffer getName]]
        unset_dont_touch $cell
        set input [$buffer findITerm A]
        foreach choice [lrange [rank_tree_nets $candidates $x $y $target] 0 3] {
            $input disconnect
            $input connect [lindex $choice 0]
            estimate_parasitics -placement
            set error [expr {abs($mean - [slow_arrival $pin] - $::macro_clock_lead)}]
            if {$error < $best_error} {
                set best_error $error
                set best $choice
            }
        }
        $input disconnect
        $input connect [lindex $best 0]
        set_dont_touch $cell
        dict set ::macro_buffers $name [list $buffer [lindex $best 1] $x $y]
        puts [format "macro clock: %s on %s, off the lead by %.3f ns" $name [[lindex $best 0] getName] $best_error]
    }
    estimate_parasitics -placement
}

# ON ROUTED WIRES
# The tree's routed wires can move a macro's clock off its lead. Each macro off it by more than
# macro_clock_tolerance on the extracted wires has its buffer joined to the ungated tree net whose measured arrival,
# with the buffer and the wire to it, comes nearest the lead. Returns the nets that lose or gain the buffer, whose
# wires must be routed again.
proc relead_macro_clocks {} {
    set block [ord::get_db_block]
    set mean [mean_clock_arrival clk slow]
    set candidates [tree_nets]
    set changed {}
    foreach buffer [get_cells macro_clock_*] {
        set inst [$block findInst [get_name $buffer]]
        set output [[$inst findITerm X] getNet]
        set pins [lmap iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            get_pins [$iterm getName]
        }]
        set arrival [slow_arrival [lindex $pins 0]]
        set lead [expr {$mean - $arrival}]
        if {abs($lead - $::macro_clock_lead) < $::macro_clock_tolerance} continue
        set input [$inst findITerm A]
        set old [$input getNet]
        lassign [$input getAvgXY] found x y
        set delay [expr {$arrival - [slow_arrival [get_pins [get_name $buffer]/A]]}]
        set target [expr {$mean - $::macro_clock_lead - $delay + $::macro_buffer_delay}]
        lassign [lindex [rank_tree_nets $candidates $x $y $target] 0] net expected
        if {$net eq $old} continue
        unset_dont_touch $buffer
        $input disconnect
        $input connect $net
        set_dont_touch $buffer
        lappend changed $old $net
        puts [format "macro clock: %s from %s to %s, lead %.3f ns before" [get_name $buffer] [$old getName] \
            [$net getName] $lead]
    }
    return [lsort -unique $changed]
}
