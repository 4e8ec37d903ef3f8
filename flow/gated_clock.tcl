# GATED CLOCK NETS
# The tree builder takes the clock gates as its sinks. Gates of one enable that lie close are merged, and every
# gate drives only buffers, one at the median of each former gate's registers, sized by their load: the pins and
# the wire over their half perimeter. A gate with more loads than a cluster gets its tree from the builder.
# buffer_gated_clocks returns the nets for the builder.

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
    return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

# MERGED GATES
# Gates on the same clock, enable and test enable share one gate where they lie close. A net is traced back
# through the repair's buffers and inverter pairs, so that its root and the count of inverters name it. Groups
# grow from the leftmost gate by the nearest one while the surviving gate keeps to the fanout limit and to
# gated_clock_merge_load, its buffers' inputs and the wire between them.
proc net_root {net} {
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    list [$net getName] $inverted
}

proc input_capacitance {cell} {
    if {![dict exists $::pin_capacitance $cell/A]} {
        dict set ::pin_capacitance $cell/A [get_property [lindex [get_lib_pins */$cell/A] 0] capacitance]
    }
    dict get $::pin_capacitance $cell/A
}

proc gate_load {members} {
    set total 0.0
    foreach member $members { set total [expr {$total + [lindex $member 3]}] }
    expr {$total + $::gated_clock_wire_capacitance * [span $members]}
}

proc merge_groups {members} {
    set left [lsort -integer -index 1 [lsort -integer -index 2 $members]]
    set groups {}
    while {[llength $left]} {
        set group [lrange $left 0 0]
        set left [lrange $left 1 end]
        while {[llength $group] < $::cts_cluster_size && [llength $left]} {
            set x [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / [llength $group]}]
            set nearest 0
            set best Inf
            set index 0
            foreach member $left {
                set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $index
                }
                incr index
            }
            set trial [concat $group [list [lindex $left $nearest]]]
            if {[gate_load $trial] > $::gated_clock_merge_load} break
            set group $trial
            set left [lreplace $left $nearest $nearest]
        }
        lappend groups $group
    }
    return $groups
}

# Registers of one gate that lie far apart are split into parts of at most gated_clock_split_span, each with a
# buffer of its own, so that no buffer drives a long wire.
proc split_points {points} {
    if {[llength $points] < 2 || [span $points] <= $::gated_clock_split_span} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_points [lrange $sorted 0 $half-1]] [split_points [lrange $sorted $half end]]
}

# A group whose gates all serve another group already gets a copy of its first gate.
proc copy_gate {source} {
    set block [ord::get_db_block]
    set name merged_clock_gate_$::gated_clock_copies
    incr ::gated_clock_copies
    set copy [odb::dbInst_create $block [$source getMaster] $name]
    foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$source findITerm $pin] getNet] }
    [$copy findITerm GCLK] connect [odb::dbNet_create $block ${name}_clock]
    return $copy
}

proc buffer_gated_clocks {} {
    set ::pin_capacitance {}
    set ::gated_clock_index 0
    set ::gated_clock_copies 0
    set ::gated_clock_cells {}
    set block [ord::get_db_block]
    set tree_nets {}
    set by_enable {}
    set gates {}
    foreach gate [get_cells -filter "ref_name == $::clock_gate_cell"] {
        set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
        set points [load_points [get_pins -of_objects $gated -filter "direction == input"]]
        if {[llength $points] > $::cts_cluster_size} {
            lappend tree_nets $gated
            continue
        }
        set instance [$block findInst [get_full_name $gate]]
        lappend gates $instance
        set key [lmap pin {CLK GATE SCE} { net_root [[$instance findITerm $pin] getNet] }]
        foreach part [split_points $points] {
            lassign [median $part] x y
            set cap [input_capacitance [buffer_cell [load_estimate $part]]]
            dict lappend by_enable $key [list $instance $x $y $cap $part]
        }
    }

    # Buffers first, on the gates' own nets, then each group's buffers move to the gate that serves it
    set groups {}
    dict for {key leaves} $by_enable {
        foreach group [merge_groups $leaves] {
            lappend groups [lmap leaf $group { list [buffer_loads [lindex $leaf 4]] {*}[lrange $leaf 0 2] }]
        }
    }
    set serving {}
    foreach group $groups {
        set gate {}
        foreach leaf $group {
            if {![dict exists $serving [lindex $leaf 1]]} {
                set gate [lindex $leaf 1]
                break
            }
        }
        if {$gate eq ""} { set gate [copy_gate [lindex $group 0 1]] }
        dict set serving $gate 1
        set gated [[$gate findITerm GCLK] getNet]
        foreach leaf $group {
            set input [[lindex $leaf 0] findITerm A]
            if {[$input getNet] eq $gated} continue
            $input disconnect
            $input connect $gated
        }
        lassign [median [lmap leaf $group { lrange $leaf 1 3 }]] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
    set removed 0
    foreach gate $gates {
        if {[dict exists $serving $gate]} continue
        set net [[$gate findITerm GCLK] getNet]
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $net
        incr removed
    }
    detailed_placement
    puts "gated clock nets: [llength $groups] gates ($::gated_clock_copies copies) for [dict size $by_enable] enables, $removed removed, buffers $::gated_clock_cells, [llength $tree_nets] nets to the tree builder"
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

# SLOW EDGES AT THE REGISTERS
# A buffer behind a gate or a leaf buffer of the tree whose registers see an edge slower than the limit at slow
# takes the next larger cell, and one still too slow at the largest stops the flow. A gate drives only buffers,
# and since the kit has no larger clock gate, a gate whose own edge is over gated_clock_gate_slew stops it too.
proc mend_register_edges {limit} {
    set registers {}
    foreach pin [all_registers -clock_pins] { dict set registers [get_full_name $pin] 1 }
    set cells $::clock_tree_buffers
    set resized {}
    set worst 0.0
    foreach driver [get_cells -quiet {gated_clock_* clkbuf_*}] {
        set output [get_pins -of_objects $driver -filter "direction == output"]
        set slews {}
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            if {[dict exists $registers [get_full_name $pin]]} { lappend slews [get_property $pin slew_max] }
        }
        if {![llength $slews]} continue
        set slew [tcl::mathfunc::max {*}$slews]
        if {$slew <= $limit} continue
        set next [expr {[lsearch $cells [get_property $driver ref_name]] + 1}]
        if {$next == 0 || $next >= [llength $cells]} {
            set worst [expr {max($worst, $slew)}]
            continue
        }
        replace_cell $driver [lindex $cells $next]
        dict incr resized [lindex $cells $next]
    }

    foreach gate [get_cells -filter "ref_name == $::clock_gate_cell"] {
        set output [get_pins -of_objects $gate -filter "direction == output"]
        set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        set slew [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]]
        if {$slew > $::gated_clock_gate_slew} {
            error [format "%s drives an edge of %.3f ns, over %.3f" [get_full_name $gate] $slew $::gated_clock_gate_slew]
        }
    }
    if {$worst > 0.0} { error [format "a register clock edge of %.3f ns at the largest buffer, over %.3f" $worst $limit] }
    puts [format "register clock edges over %.3f ns at slow: resized %s" $limit $resized]
}

# LEAF BALANCE
# The builder's estimate of the delay behind a gate or a leaf buffer is off by up to 0.15 ns for some kinds of
# leaf, which shows as skew. A leaf whose registers' mean arrival lies more than leaf_tolerance from the mean of
# all clk registers moves to the ungated tree net nearby whose arrival makes up the difference, where that net
# is under the fanout limit and not below the leaf itself. Only leaves on ungated nets move, so no register
# changes its clock. Arrivals are late ones at the slow corner.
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

    set moved 0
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
        incr moved
    }
    puts [format "leaf balance: %d of %d leaves moved, clk mean %.3f ns" $moved [dict size $sums] $mean]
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

# MACRO CLOCKS ON ROUTED WIRES
# Each round first judges the last round's moves on the wires just extracted, and undoes every move that did not
# bring its lead nearer macro_clock_lead; an undone net is not tried again for that macro. Unless the round only
# judges, a macro still off by more than macro_clock_tolerance then moves to the best untried ungated tree net by
# its measured arrival. With none left that promises better, its buffer takes the next larger cell when the
# macro is late and the next smaller when it is early. Returns the nets to route again and the count of changes.
proc macro_lead_error {inst mean} {
    set pin [lindex [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        get_pins [$iterm getName]
    }] 0]
    expr {$mean - [slow_arrival $pin] - $::macro_clock_lead}
}

proc judge_macro_clocks {moves_allowed} {
    set block [ord::get_db_block]
    set mean [mean_clock_arrival clk slow]
    set candidates [tree_nets]
    set cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set nets {}
    set resized 0
    set undone 0
    set moved 0
    foreach buffer [get_cells macro_clock_*] {
        set name [get_name $buffer]
        set inst [$block findInst $name]
        set input [$inst findITerm A]
        set error [macro_lead_error $inst $mean]

        if {[dict exists $::macro_moves $name]} {
            lassign [dict get $::macro_moves $name] old_net old_cell old_error
            dict unset ::macro_moves $name
            if {abs($error) >= abs($old_error)} {
                dict lappend ::macro_tried $name [[$input getNet] getName]
                unset_dont_touch $buffer
                if {[$input getNet] ne $old_net} {
                    lappend nets [$input getNet] $old_net
                    $input disconnect
                    $input connect $old_net
                }
                if {[[$inst getMaster] getName] ne $old_cell} {
                    replace_cell $buffer $old_cell
                    incr resized
                }
                set_dont_touch $buffer
                incr undone
                puts [format "macro clock: %s back to %s, %+.3f ns off its lead against %+.3f" $name [$old_net getName] \
                    $error $old_error]
                continue
            }
        }
        if {!$moves_allowed || abs($error) < $::macro_clock_tolerance} continue

        # The buffer and its wire keep their delay, so the target is the arrival its input needs
        set old [$input getNet]
        set cell [[$inst getMaster] getName]
        set tried [expr {[dict exists $::macro_tried $name] ? [dict get $::macro_tried $name] : {}}]
        lassign [$input getAvgXY] found x y
        set arrival [slow_arrival [get_pins $name/A]]
        set target [expr {$arrival + $error + $::macro_buffer_delay}]
        set choice {}
        foreach ranked [rank_tree_nets $candidates $x $y $target] {
            lassign $ranked net expected
            if {$net eq $old || [$net getName] in $tried} continue
            if {abs($expected - $target) < abs($error)} { set choice $net }
            break
        }
        unset_dont_touch $buffer
        if {$choice ne ""} {
            $input disconnect
            $input connect $choice
            lappend nets $old $choice
            incr moved
            puts [format "macro clock: %s from %s to %s, %+.3f ns off its lead" $name [$old getName] [$choice getName] $error]
        } else {
            set next [expr {[lsearch $cells $cell] + ($error < 0 ? 1 : -1)}]
            if {$next < 0 || $next >= [llength $cells]} {
                set_dont_touch $buffer
                continue
            }
            replace_cell $buffer [lindex $cells $next]
            incr resized
            puts [format "macro clock: %s to %s, %+.3f ns off its lead" $name [lindex $cells $next] $error]
        }
        set_dont_touch $buffer
        dict set ::macro_moves $name [list $old $cell $error]
    }
    puts "macro clocks: $moved moved, $resized resized, $undone undone"
    list [lsort -unique $nets] [expr {$moved + $resized + $undone}]
}
