source flow/config.tcl
source flow/libraries.tcl
source flow/netlist_trace.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $::env(PLACED_START)
set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }
proc centre_of {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc net_of {inst_name pin} { pin_net [instance_of $inst_name] $pin }

# Each domain: its clock net, found from a register of the RTL, and the root of its reset
set clk_net [net_of {u_regfile.caught[0]$_DFF_PN0_} CLK]
set aclk_net [net_of {u_regfile.irq_status[0]$_DFF_PN0_} CLK]
if {[$clk_net getName] ne "clk"} { error "spares: caught\[0\] is not on the clk port net" }
set core_reset [lindex [root_of [net_of {u_regfile.caught[0]$_DFF_PN0_} RESET_B]] 0]
set axi_reset [lindex [root_of [net_of {u_regfile.irq_status[0]$_DFF_PN0_} RESET_B]] 0]
set scan_enable [lindex [root_of [net_of {u_regfile.caught[0]$_DFF_PN0_} SCE]] 0]
puts "spares: clk [$clk_net getName], aclk [$aclk_net getName], resets $core_reset and $axi_reset, scan enable $scan_enable"

# Scan flops of each domain, with their places, and the reset and scan enable branches that have room
set scan_masters [lmap {plain scan} $scan_flop_map { set scan }]
set flops [dict create core {} axi {}]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lappend scan_flops [list $inst [centre_of $inst]]
    lassign [root_of [[$inst findITerm RESET_B] getNet]] root inverted
    if {$inverted} continue
    if {$root eq $core_reset} {
        dict lappend flops core [list $inst [centre_of $inst]]
    } elseif {$root eq $axi_reset} {
        dict lappend flops axi [list $inst [centre_of $inst]]
    }
}
puts "spares: [llength $scan_flops] scan flops, [llength [dict get $flops core]] on the core reset and\
      [llength [dict get $flops axi]] on the AXI reset"

# Nearest flop of the domain, optionally one whose PIN net has room for one more load
proc nearest_flop {candidates point {pin {}}} {
    global spare_fanout_max
    set best {}
    set best_distance 1e12
    foreach entry $candidates {
        lassign $entry inst place
        set d [distance $place $point]
        if {$d >= $best_distance} continue
        if {$pin ne {} && [load_count [[$inst findITerm $pin] getNet]] >= $spare_fanout_max} continue
        set best $inst
        set best_distance $d
    }
    if {$best eq {}} { error "spares: no flop near $point" }
    return $best
}

# CLUSTER PLACES
# The centre of each grid cell, moved to the nearest point of a row where it falls on a macro or its halo
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set pitch_x [expr {([microns [$core xMax]] - $core_left) / $spare_columns}]
set pitch_y [expr {([microns [$core yMax]] - $core_bottom) / $spare_rows}]
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc on_rows {point} {
    global row_boxes
    lassign $point x y
    set best {}
    set best_distance 1e12
    foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        set px [expr {min(max($x, $x0 + 20.0), $x1 - 20.0)}]
        set py [expr {($y0 + $y1) / 2.0}]
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $best_distance} {
            set best [list $px $py]
            set best_distance $d
        }
    }
    return $best
}

set clusters {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set point [list [expr {$core_left + ($column + 0.5) * $pitch_x}] [expr {$core_bottom + ($row + 0.5) * $pitch_y}]]
        lappend clusters [list "c${column}r${row}" [on_rows $point] core $spare_cluster]
    }
}

# The aclk registers, those behind the gates on aclk too, fall into groups around centres that start at their
# median and at the register farthest from the centres so far, and then move to their group's median. Each group
# gets a cluster at its centre that holds further flops on aclk.
set aclk_points {}
foreach iterm [$aclk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        foreach gated [[pin_net $inst GCLK] getITerms] {
            if {[$gated isInputSignal]} { lappend aclk_points [centre_of [$gated getInst]] }
        }
    } else {
        lappend aclk_points [centre_of $inst]
    }
}
proc median_point {points} {
    set middle [expr {[llength $points] / 2}]
    list [lindex [lsort -real [lmap point $points { lindex $point 0 }]] $middle] \
         [lindex [lsort -real [lmap point $points { lindex $point 1 }]] $middle]
}
proc nearest_centre {point centres} {
    set best 0
    for {set index 1} {$index < [llength $centres]} {incr index} {
        if {[distance $point [lindex $centres $index]] < [distance $point [lindex $centres $best]]} { set best $index }
    }
    return $best
}
set centres [list [median_point $aclk_points]]
while {[llength $centres] < $spare_register_file_clusters} {
    set farthest {}
    set farthest_distance -1
    foreach point $aclk_points {
        set d [distance $point [lindex $centres [nearest_centre $point $centres]]]
        if {$d > $farthest_distance} {
            set farthest $point
            set farthest_distance $d
        }
    }
    lappend centres $farthest
}
for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat [llength $centres] {}]
    foreach point $aclk_points {
        set index [nearest_centre $point $centres]
        lset groups $index [concat [lindex $groups $index] [list $point]]
    }
    set centres [lmap group $groups { median_point $group }]
}
set group 0
foreach centre $centres {
    lappend clusters [list rf$group [on_rows $centre] axi $spare_cluster]
    incr group
}
puts "spares: [llength $aclk_points] aclk registers in [llength $centres] groups"

# SPARE CELLS
# The cells of a cluster start in a block of rows about 20 µm wide around its place, and the legalizer moves
# them into the nearest free sites, with all other cells locked. Logic inputs and flop D pins are tied low, at
# most spare_tie_loads to a tie cell.
set block_width 20.0
set row_height 3.78
proc next_place {master} {
    global x y offset line block_width row_height
    set width [microns [$master getWidth]]
    if {$offset + $width > $block_width && $offset > 0.0} {
        set offset 0.0
        set line [expr {$line > 0 ? -$line : 1 - $line}]
    }
    set place [list [dbu [expr {$x - $block_width / 2 + $offset}]] [dbu [expr {$y + $line * $row_height}]]]
    set offset [expr {$offset + $width}]
    return $place
}
set tie_master [$db findMaster $spare_tie_cell]
set spares {}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# One spare cell, its flop connections, and its inputs on the cluster's tie cells. Diodes are left open.
proc make_spare {cluster master_name kind index domain} {
    global db block flops scan_flops clk_net aclk_net spares tie_net tie_loads tie_count spare_tie_loads tie_master x y
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_$index"]
    $inst setLocation {*}[next_place $master]
    $inst setPlacementStatus PLACED
    lappend spares $inst

    set tied {}
    if {[string match sg13g2_sdf* $master_name]} {
        set here [list $x $y]
        set candidates [dict get $flops $domain]
        lappend tied [$inst findITerm D]
        [$inst findITerm CLK] connect [expr {$domain eq "core" ? $clk_net : $aclk_net}]
        [$inst findITerm RESET_B] connect [[[nearest_flop $candidates $here RESET_B] findITerm RESET_B] getNet]
        [$inst findITerm SCE] connect [[[nearest_flop $scan_flops $here SCE] findITerm SCE] getNet]

        # Spliced into the chain in front of the nearest scan flop
        set next [nearest_flop $scan_flops $here]
        set previous [[$next findITerm SCD] getNet]
        [$inst findITerm SCD] connect $previous
        set output [odb::dbNet_create $block "[$inst getName]_q"]
        [$inst findITerm Q] connect $output
        [$next findITerm SCD] disconnect
        [$next findITerm SCD] connect $output
    } elseif {![string match *antenna* $master_name]} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                lappend tied [$inst findITerm [$mterm getName]]
            }
        }
    }

    foreach iterm $tied {
        if {$tie_loads >= $spare_tie_loads} {
            set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tielo_$tie_count"]
            $tie setLocation {*}[next_place $tie_master]
            $tie setPlacementStatus PLACED
            lappend spares $tie
            set tie_net [odb::dbNet_create $block "spare_${cluster}_tie$tie_count"]
            [$tie findITerm L_LO] connect $tie_net
            incr tie_count
            set tie_loads 0
        }
        $iterm connect $tie_net
        incr tie_loads
    }
}

foreach cluster $clusters {
    lassign $cluster name point domain contents
    lassign $point x y
    set tie_net {}
    set tie_loads $spare_tie_loads
    set tie_count 0
    set offset 0.0
    set line 0
    foreach {master_name count} $contents {
        for {set index 0} {$index < $count} {incr index} {
            make_spare $name $master_name [string map {sg13g2_ {}} $master_name] $index core
        }
    }
    if {$domain eq "axi"} {
        for {set index 0} {$index < $spare_aclk_flops} {incr index} {
            make_spare $name sg13g2_sdfrbpq_1 aclk_sdfrbpq_1 $index axi
        }
    }
}

# The logic and tie cells are kept from repair; the flops stay free for the tree builder.
foreach inst $spares {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
global_connect

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# REPORT
set report [open $reports/4_spares.txt w]
set kinds [dict create]
set moved 0.0
foreach inst $spares {
    dict incr kinds [[$inst getMaster] getName]
}
puts $report "spare cells [llength $spares] in [llength $clusters] clusters"
foreach {master count} $kinds {
    puts $report [format "  %-24s %5d" $master $count]
}
foreach cluster $clusters {
    lassign $cluster name point
    puts $report [format "cluster %-6s at %8.1f %8.1f" $name {*}$point]
}
close $report
puts "spares: [llength $spares] cells in [llength $clusters] clusters"

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
