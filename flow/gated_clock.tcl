# GATED CLOCK NETS
# The tree builder takes the clock gates as its sinks, and each gate drives its own registers. Where a gate's
# load, its pins and the wire over their half perimeter, would slow its edge past what the slow corner allows,
# the loads get one buffer at their median, sized by the same estimate. A gate with more loads than a cluster
# gets its tree from the builder. Returns the nets for the builder.

proc load_points {pins} {
    set block [ord::get_db_block]
    lmap pin $pins {
        set iterm [$block findITerm [get_full_name $pin]]
        lassign [$iterm getAvgXY] found x y
        set lib_pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $::pin_capacitance $lib_pin]} {
            dict set ::pin_capacitance $lib_pin [get_property [lindex [get_lib_pins */$lib_pin] 0] capacitance]
        }
        list $pin $x $y [dict get $::pin_capacitance $lib_pin]
    }
}

proc span {points} {
    set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
    ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc load_estimate {points} {
    set pins 0.0
    foreach point $points { set pins [expr {$pins + [lindex $point 3]}] }
    expr {$pins + $::gated_clock_wire_capacitance * [span $points]}
}

proc median {points} {
    set middle [expr {[llength $points] / 2}]
    list [lindex [lsort -integer [lmap point $points { lindex $point 1 }]] $middle] \
        [lindex [lsort -integer [lmap point $points { lindex $point 2 }]] $middle]
}

proc buffer_cell {load} {
    foreach {cell limit} $::gated_clock_buffers {
        if {$load <= $limit} { return $cell }
    }
    return $cell
}

proc buffer_loads {points} {
    lassign [median $points] x y
    set name gated_clock_$::gated_clock_index
    incr ::gated_clock_index
    set buffer [insert_buffer -buffer_cell [buffer_cell [load_estimate $points]] \
        -load_pins [lmap point $points { lindex $point 0 }] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
    dict incr ::gated_clock_cells [get_property $buffer ref_name]
}

proc buffer_gated_clocks {} {
    set ::pin_capacitance {}
    set ::gated_clock_index 0
    set ::gated_clock_cells {}
    set block [ord::get_db_block]
    set direct 0
    set tree_nets {}
    foreach gate [get_cells -filter "ref_name == $::clock_gate_cell"] {
        set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
        set points [load_points [get_pins -of_objects $gated -filter "direction == input"]]
        if {[llength $points] > $::cts_cluster_size} {
            lappend tree_nets $gated
            continue
        }

        # The gate moves to the median of its registers, which the legalizer then settles.
        lassign [median $points] x y
        set instance [$block findInst [get_full_name $gate]]
        $instance setLocation $x $y

        if {[load_estimate $points] <= $::gated_clock_direct_load} {
            incr direct
        } else {
            buffer_loads $points
        }
    }
    detailed_placement
    puts "gated clock nets: $direct gates drive their registers, buffers $::gated_clock_cells, [llength $tree_nets] nets to the tree builder"
    return $tree_nets
}

# SUBTREE GATES
# The builder does not balance a tree below a gate against the rest, so such a gate gets a buffer of its own,
# joined to the ungated tree net that brings the mean arrival of the gate's clock nearest that of clk.
proc retap_subtree_gates {nets} {
    set block [ord::get_db_block]
    set candidates [tree_nets]
    set index 0
    foreach net $nets {
        set output [get_pins -of_objects $net -filter "direction == output"]
        set clock [get_property [lindex [get_property $output clocks] 0] name]
        if {$clock eq "clk"} { error "[get_full_name $output] has a tree of its own but no clock of its own" }
        set offset [expr {[mean_clock_arrival $clock slow] - [mean_clock_arrival clk slow]}]
        if {abs($offset) < $::macro_clock_tolerance} continue

        set gate [get_cells -of_objects $output]
        set clock_pin [get_pins -of_objects $gate -filter "direction == input && is_clock"]
        set arrival [slow_arrival $clock_pin]
        lassign [[$block findITerm [get_full_name $clock_pin]] getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell $::macro_clock_buffer -load_pins $clock_pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name subtree_clock_$index -net_name subtree_clock_$index]
        incr index
        set input [[$block findInst [get_full_name $buffer]] findITerm A]
        lassign [lindex [rank_tree_nets $candidates $x $y [expr {$arrival - $offset}]] 0] tree_net expected
        $input disconnect
        $input connect $tree_net
        set_dont_touch $buffer
        puts [format "subtree gate: %s on %s, %s was %.3f ns off clk" [get_full_name $gate] [$tree_net getName] \
            $clock $offset]
    }
    detailed_placement
    estimate_parasitics -placement
}

# SLOW GATED EDGES
# The estimate behind buffer_gated_clocks misses a few nets. After the tree, a gate whose registers still see an
# edge slower than gated_clock_slew gets a buffer, and a buffer the next larger cell.
proc mend_gated_edges {} {
    set ::gated_clock_cells {}
    set mended 0
    set cells [lmap {cell limit} $::gated_clock_buffers { set cell }]
    foreach driver [concat [get_cells -filter "ref_name == $::clock_gate_cell"] [get_cells -quiet gated_clock_*]] {
        set output [get_pins -of_objects $driver -filter "direction == output"]
        set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        if {[llength $loads] > $::cts_cluster_size} continue
        if {[tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]] <= $::gated_clock_slew} continue
        set cell [get_property $driver ref_name]
        if {$cell eq $::clock_gate_cell} {
            buffer_loads [load_points $loads]
        } elseif {[set next [lsearch $cells $cell]] >= 0 && $next + 1 < [llength $cells]} {
            replace_cell $driver [lindex $cells $next+1]
        } else {
            continue
        }
        incr mended
    }
    detailed_placement
    estimate_parasitics -placement
    puts "slow gated edges: $mended mended, new buffers $::gated_clock_cells"
}

# LEAF BALANCE
# The builder's estimate of the delay behind a gate or a leaf buffer is off by up to 0.15 ns for some kinds of
# leaf, which shows as skew. A leaf whose registers' mean arrival lies more than leaf_tolerance from the mean of
# all clk registers moves to the ungated tree net nearby whose arrival makes up the difference, where that net
# is under the fanout limit and not below the leaf itself. Only leaves on ungated nets move, so no register
# changes its clock. Arrivals are late ones at the slow corner. Returns the nets that lose or gain a leaf.
proc leaf_input {register_pin} {
    set driver [get_pins -of_objects [get_nets -of_objects $register_pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {[string match gated_clock_* [get_full_name $cell]]} {
        set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/A]] \
            -filter "direction == output"]]
    }
    if {[get_property $cell ref_name] eq $::clock_gate_cell} {
        return [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    }
    if {[string match clkbuf_* [get_full_name $cell]]} { return [get_pins [get_full_name $cell]/A] }
    return {}
}

proc balance_leaves {} {
    set block [ord::get_db_block]
    set nets {}
    set drivers {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || ![ungated $inst]} continue
        set output [$inst findITerm X]
        lassign [$output getAvgXY] found x y
        set net [$output getNet]
        dict set nets [$net getName] [list $net [get_property [get_pins [$inst getName]/X] arrival_max_rise] $x $y \
            [llength [$net getITerms]]]
        dict set drivers [$net getName] [list [$inst getName] [[[$inst findITerm A] getNet] getName]]
    }

    # Tree buffers above each tree net
    set above {}
    dict for {name entry} $drivers {
        set chain {}
        set current $name
        while {[dict exists $drivers $current]} {
            lassign [dict get $drivers $current] buffer current
            lappend chain $buffer
        }
        dict set above $name $chain
    }

    # Registers by leaf
    set sums {}
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
        set arrival [get_property $pin arrival_max_rise]
        set leaf [leaf_input $pin]
        if {$arrival eq "" || $leaf eq ""} continue
        set leaf_net [get_full_name [get_nets -of_objects $leaf]]
        if {![dict exists $nets $leaf_net]} continue
        dict lappend sums [get_full_name $leaf] $arrival
        set total [expr {$total + $arrival}]
        incr count
    }
    set mean [expr {$total / $count}]

    set changed {}
    dict for {name arrivals} $sums {
        set error [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
        if {abs($error) <= $::leaf_tolerance} continue
        set iterm [$block findITerm $name]
        set old [[$iterm getNet] getName]
        if {![dict exists $nets $old]} continue
        set instance [[$iterm getInst] getName]
        lassign [$iterm getAvgXY] found x y
        set target [expr {[get_property [get_pins $name] arrival_max_rise] - $error}]
        set best {}
        set best_score $::leaf_tolerance
        dict for {net_name candidate} $nets {
            lassign $candidate net arrival net_x net_y loads
            if {$loads > $::cts_cluster_size || $instance in [dict get $above $net_name]} continue
            set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
            if {$distance > $::leaf_reach} continue
            set score [expr {abs($arrival + $::leaf_wire_delay_per_um * $distance - $target)}]
            if {$score < $best_score} {
                set best_score $score
                set best $net_name
            }
        }
        if {$best eq "" || $best eq $old} continue
        dict set nets $old [lreplace [dict get $nets $old] 4 4 [expr {[lindex [dict get $nets $old] 4] - 1}]]
        $iterm disconnect
        $iterm connect [lindex [dict get $nets $best] 0]
        dict set nets $best [lreplace [dict get $nets $best] 4 4 [expr {[lindex [dict get $nets $best] 4] + 1}]]
        lappend changed [lindex [dict get $nets $old] 0] [lindex [dict get $nets $best] 0]
    }
    puts [format "leaf balance: %d of %d leaves moved, clk mean %.3f ns" [expr {[llength $changed] / 2}] \
        [dict size $sums] $mean]
    return [lsort -unique $changed]
}

# MACRO WINDOW
proc check_macro_leads {} {
    lassign $::macro_clock_window earliest latest
    set mean [mean_clock_arrival clk slow]
    set outside {}
    foreach buffer [get_cells macro_clock_*] {
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/X]] -filter "direction == input"] {
            set lead [expr {$mean - [slow_arrival $pin]}]
            if {$lead < $earliest || $lead > $latest} { lappend outside [format "%s %.3f" [get_full_name $pin] $lead] }
        }
    }
    if {[llength $outside]} { error "macro clock leads outside $earliest to $latest ns after the routed rounds: [join $outside {, }]" }
    puts "macro clock leads: all within $earliest to $latest ns"
}
