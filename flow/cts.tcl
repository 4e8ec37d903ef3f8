source flow/config.tcl
source flow/libraries.tcl
source flow/corners.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/4_place.odb
read_corners
read_constraints
set_wire_values
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# PORT BUFFERS
# Every port that switches gets a buffer beside its pin; the clock input is left to the tree, and scan_en, held by
# case analysis, already drives its own buffer tree.
buffer_ports -inputs -outputs
detailed_placement

# MACRO CLOCK PINS
# The macros leave the tree while it is built and are hung on an earlier point of it afterwards, so that their clock
# leads the registers' by macro_clock_lead. Every macro clock pin is on the ungated clk net.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
        if {[[$iterm getNet] getName] ne "clk"} { error "[$inst getName] clock pin is not on clk" }
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}

# CLOCK TREE
# Clusters of eight keep the kit's fanout limit at the leaves; the tree's own levels follow set_max_fanout.
# CTS_ARGS comes from the tools' make include and must be set, even if empty: without its bound on skew the
# router's tree builder spent 950 ps of skew on data paths.
source flow/macro_clock.tcl

# RESET TREES
# Placement's repair buffered each synchronizer's output for fanout alone, in chains of up to 15 buffers that reached
# the clear pins 0.6 to 3.7 ns after their clock. Those buffers are taken out, and the tree builder makes a tree of
# strong buffers on each reset net ahead of the clock tree, so that the clock tree does not count them as its own.
# Their edges are held near the clock tree's, because a tree of weak buffers slowed about three times as much as the
# clock tree from the fast corner to the slow one.
set reset_flops {u_core_reset_sync.rst_out_n$_DFF_P_ u_axi_reset_sync.rst_out_n$_DFF_P_}
# The buffers and nets of the tree that a flop's output drives
proc reset_tree {flop} {
    set pending [list [[[[ord::get_db_block] findInst $flop] findITerm Q] getNet]]
    set buffers {}
    set nets {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            lappend buffers [$inst getName]
            lappend pending [[$inst findITerm X] getNet]
        }
    }
    list $buffers $nets
}
set reset_nets {}
foreach flop $reset_flops {
    set buffers [lindex [reset_tree $flop] 0]
    if {[llength $buffers]} { remove_buffers [get_cells $buffers] }
    lappend reset_nets [get_nets -of_objects [get_pins $flop/Q]]
}
clock_tree_synthesis -clk_nets $reset_nets -sink_clustering_size $cts_cluster_size -root_buf $clock_root_buffer \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} -max_slew 0.2 {*}$::env(CTS_ARGS)

set tree_options [list -sink_clustering_size $cts_cluster_size -root_buf $clock_root_buffer -buf_list $clock_tree_buffers]
if {[llength $clock_leaf_buffers]} { lappend tree_options -sink_clustering_buffer $clock_leaf_buffers }

# With clock_gate_leaves the tree ends at the clock gates, and the nets behind them are buffered by their loads.
if {$clock_gate_leaves} {
    source flow/gated_clock.tcl
    set subtree_nets [buffer_gated_clocks]
    lappend tree_options -clk_nets [concat [get_nets clk] $subtree_nets]
}
clock_tree_synthesis {*}$tree_options {*}$::env(CTS_ARGS)
estimate_parasitics -placement

# PORT BUDGETS AGAINST THE TREE
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$clock_gate_leaves} {
    mend_register_edges $gated_clock_slew
    detailed_placement
    estimate_parasitics -placement
    retap_subtree_gates $subtree_nets
    for {set round 0} {$round < 2} {incr round} {
        balance_leaves
        estimate_parasitics -placement
    }
}

# EARLY MACRO CLOCK
# Every macro gets a buffer of its own beside its clock pins, fed from the ungated tree net that brings the pins
# about macro_clock_lead ahead of the mean register arrival at the slow corner. The first choice guesses the buffer
# and wire delay, and later passes correct each macro by what the last one measured. A tree net is ungated when
# the way back to the clk port passes no clock gate; nets at the fanout limit are passed over.
set target [expr {[mean_clock_arrival clk slow] - $macro_clock_lead}]
set candidates [tree_nets]

set by_macro {}
foreach iterm $macro_clock_pins { dict lappend by_macro [[$iterm getInst] getName] $iterm }
set macro_buffers {}
set index 0
dict for {name iterms} $by_macro {
    set box [[$block findInst $name] getBBox]
    set pin_box [[lindex $iterms 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set outside [ord::microns_to_dbu [expr {$macro_halo + 5.0}]]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set y [expr {[$box yMin] - $outside}]
    } else {
        set y [expr {[$box yMax] + $outside}]
    }
    lassign [lindex [rank_tree_nets $candidates $x $y $target] 0] net expected
    foreach iterm $iterms { $iterm connect $net }
    set pins [lmap iterm $iterms { get_pins [$iterm getName] }]
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name macro_clock_$index -net_name macro_clock_$index]
    dict set macro_buffers $name [list [$block findInst [get_full_name $buffer]] $expected $x $y]
    incr index
}
detailed_placement
estimate_parasitics -placement

# Repair may not resize or move these buffers, since that would undo the lead.
set_dont_touch [get_cells macro_clock_*]
correct_macro_clocks

# EARLY RESET CLOCKS
# A reset tree takes about as long as the clock tree, so a synchronizer clocked at a leaf clears its registers a whole
# tree after their clock. Each synchronizer's output flop gets a buffer of its own, fed from the net of its clock's
# tree that launches the reset as early as its hold and removal checks at the fast corner allow, with
# reset_hold_margin to spare. The reset trees and these buffers are then kept from repair, whose timing leaves the
# clear arcs out: on the routed wires it had cut a branch into seven weak buffers, 0.8 ns more.
set reset_hold_margin 0.15
proc fast_arrival {pin} {
    with_output_to_variable text { report_arrival -scene fast -digits 4 $pin }
    if {![regexp {\(a?clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
proc reset_hold_slack {flop} {
    set slacks [lmap end [find_timing_paths -from [get_cells $flop] -path_delay min -scenes fast -group_path_count 1] {
        sta::time_sta_ui [$end slack]
    }]
    tcl::mathfunc::min {*}$slacks
}
# The nets of the buffer tree that drives a clock pin, from the net at its root, with their fast arrival
proc clock_tree_of {iterm} {
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set pending [list $net]
    set nets {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength [$net getITerms]] <= $::cts_cluster_size} {
            lassign [$driver getAvgXY] found x y
            lappend nets [list $net [fast_arrival [get_pins [$driver getName]]] $x $y]
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [string match clkbuf_* [$inst getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
}
set index 0
foreach flop $reset_flops {
    set clock_pin [[$block findInst $flop] findITerm CLK]
    set candidates [clock_tree_of $clock_pin]
    set target [expr {[fast_arrival [get_pins [$clock_pin getName]]] - [reset_hold_slack $flop] + $reset_hold_margin}]
    lassign [$clock_pin getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$clock_pin getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name reset_clock_$index -net_name reset_clock_$index]
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    estimate_parasitics -placement
    set delay [expr {[fast_arrival [get_pins [$clock_pin getName]]] - [fast_arrival [get_pins [$input getName]]]}]
    set ranked [lsort -real -index 0 [lmap candidate $candidates {
        lassign $candidate net arrival net_x net_y
        set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
        list [expr {abs($arrival + $delay - $target) + 0.0002 * $distance}] $net
    }]]
    # The earliest of the nets tried that keeps the margin, else the one that comes nearest to it
    set best {}
    foreach choice [lrange $ranked 0 5] {
        $input disconnect
        $input connect [lindex $choice 1]
        estimate_parasitics -placement
        set slack [reset_hold_slack $flop]
        set score [expr {$slack >= $reset_hold_margin ? $slack : 100.0 - $slack}]
        if {$best eq "" || $score < [lindex $best 0]} { set best [list $score [lindex $choice 1] $slack] }
    }
    lassign $best score net slack
    $input disconnect
    $input connect $net
    puts [format "reset clock: %s on %s, hold slack %.3f ns at the fast corner" $flop [$net getName] $slack]
    lassign [reset_tree $flop] buffers nets
    set_dont_touch $buffer
    set_dont_touch [get_cells $buffers]
    set_dont_touch [get_nets $nets]

    # Every net of a reset tree keeps the wider spacing that the tree builder gives its root. Routed at the usual
    # spacing, a leaf net could be moved by 0.68 of the supply by switching neighbours, by repair's estimate.
    set rules [lsort -unique [lmap name $nets { [$block findNet $name] getNonDefaultRule }]]
    set rule [lindex [lsearch -all -inline -not -exact $rules NULL] 0]
    if {$rule eq ""} { error "the reset tree of $flop has no non-default rule" }
    foreach name $nets { [$block findNet $name] setNonDefaultRule $rule }
    incr index
}
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup first, then hold at both corners with a small margin; the hold buffers' area is reported against the cells'.
# Setup repair moves the register arrivals a little, so the macro clocks are corrected once more in between.
proc cell_area {} {
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} { set total [expr {$total + [$master getWidth] * [$master getHeight]}] }
    }
    expr {$total / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}
set setup_margin 0.05
set hold_margin 0.08
repair_timing -setup -setup_margin $setup_margin
correct_macro_clocks
set area_before_hold [cell_area]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[cell_area] - $area_before_hold}]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_cts -out_file $reports/5_cts_tree.txt
foreach corner {slow fast} {
    report_clock_latency -scenes $corner > $reports/5_cts_latency_$corner.txt
    report_clock_skew -scenes $corner >> $reports/5_cts_latency_$corner.txt
}
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -digits 3 \
    > $reports/5_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/5_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt

set register_mean [mean_clock_arrival clk slow]
set lead_report [open $reports/5_cts_macro_clock.txt w]
puts $lead_report [format "register mean arrival at slow %.3f ns" $register_mean]
dict for {name iterms} $by_macro {
    foreach iterm $iterms {
        set pin [get_pins [$iterm getName]]
        set lead [expr {$register_mean - [slow_arrival $pin]}]
        set note [expr {$lead < 0.3 || $lead > 0.5 ? "outside 0.3 to 0.5 ns" : ""}]
        puts $lead_report [format "%-75s lead %.3f ns %s" [get_full_name $pin] $lead $note]
    }
}
close $lead_report

set summary [open $reports/5_cts_summary.txt w]
set area [cell_area]
puts $summary "wns [format %.3f [worst_slack -max]]"
puts $summary "tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold [format %.3f [worst_slack -min]]"
puts $summary "cell_area [format %.0f $area]"
puts $summary "hold_area [format %.0f $hold_area] ([format %.2f [expr {100.0 * $hold_area / $area}]]%)"
close $summary

write_db $build/5_cts.odb
