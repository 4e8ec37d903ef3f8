source flow/config.tcl
source flow/libraries.tcl
set build $::env(FLOW_BUILD)

read_layout_views
read_libraries $slow_corner $slow_corner
read_verilog $::env(FLOW_NETLIST)
link_design $top

# OUTLINE
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top] -site CoreSite

# The core snaps to whole rows and sites, so the macros are placed against the core as made.
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# TRACKS
# Metal1 to Metal5 on the cells' own grid, which the platform's tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS BY ROLE
# Lanes are told apart by the first number after "lane" in the instance path, and a lane's two delay lines by name
# order, which puts the first stage first. Of the shared macros, those whose path names "phase" hold the phase
# lines, two banks in name order, and the others the reference phase and then the column gain, in name order,
# unless their paths name "ref" or "gain".
set block [ord::get_db_block]
set macros {}
set columns {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} continue
    set name [$inst getName]
    if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        if {[regexp -nocase {phase} $name]} {
            dict lappend macros phase $inst
        } elseif {[regexp -nocase {ref} $name]} {
            dict lappend macros reference $inst
        } elseif {[regexp -nocase {gain} $name]} {
            dict lappend macros gain $inst
        } else {
            lappend columns $inst
        }
        continue
    }
    if {![regexp -nocase {lane[^0-9/]*([0-9]+)} $name -> lane]} {
        error "macro $name ($master) has no lane number in its path"
    }
    switch $master {
        RM_IHPSG13_1P_64x64_c2_bm_bist  { dict lappend macros delay_$lane $inst }
        RM_IHPSG13_2P_256x32_c2_bm_bist { dict lappend macros spectrum_$lane $inst }
        RM_IHPSG13_1P_256x16_c2_bm_bist { dict lappend macros window_$lane $inst }
    }
}

proc by_name {insts} {
    lmap pair [lsort -dictionary -index 0 [lmap inst $insts { list [$inst getName] $inst }]] { lindex $pair 1 }
}
set columns [by_name $columns]
set half [expr {[llength $columns] / 2}]
foreach inst [lrange $columns 0 $half-1] { dict lappend macros reference $inst }
foreach inst [lrange $columns $half end] { dict lappend macros gain $inst }

set expected [dict create phase 4 reference 2 gain 2]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    dict set expected delay_$lane 2
    dict set expected spectrum_$lane 1
    dict set expected window_$lane 1
}
dict for {role count} $expected {
    set found [expr {[dict exists $macros $role] ? [llength [dict get $macros $role]] : 0}]
    if {$found != $count} { error "floorplan expects $count macros as $role and found $found" }
}

# MACRO PLACEMENT
# Every macro has its pins on one long edge at its origin, so R0 faces its pins south and MX north.
set centre [expr {$core_bottom + round(($core_top - $core_bottom) / 2.0 / 3.78) * 3.78}]
proc place_at {inst x y orient {snap_y 1}} {
    set site_x 0.48
    set row_y 3.78
    set x [expr {$::core_left + floor(($x - $::core_left) / $site_x + 1e-6) * $site_x}]
    if {$snap_y} { set y [expr {$::core_bottom + floor(($y - $::core_bottom) / $row_y + 1e-6) * $row_y}] }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
proc top_of {inst} { ord::dbu_to_microns [[$inst getBBox] yMax] }
proc height_of {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }
proc width_of {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }

# Lane 0 takes the north half and lane 1 the south half, as mirror images about the centre line. Each lane's delay
# lines stand along its die edge with their pins towards the lane, first stage to the west. The window memory
# stands at the west edge beside the pixel pins, facing its lane: turned to face east, its Metal4 supply pins
# would run east-west, along the Metal5 straps that must cross them. The two half-spectrum memories stand back to
# back on the centre line at the east end of the lanes, each facing its own lane. The kit's memories may not abut:
# their edge shapes on Metal2 and their n-wells break the spacing rules (M2.b, NW.b1 of 1.8 um) across the seam,
# so the two macros of every back-to-back pair stand macro_pair_gap apart, one row, which the halo keeps free of
# cells.
foreach lane {0 1} {
    set north [expr {$lane == 0}]
    set x $delay_line_start
    foreach inst [by_name [dict get $macros delay_$lane]] {
        set y [expr {$north ? $core_top - [height_of $inst] : $core_bottom}]
        place_at $inst $x $y [expr {$north ? "R0" : "MX"}]
        set x [expr {$x + [width_of $inst] + 2 * $macro_halo}]
    }

    set inst [dict get $macros window_$lane]
    set offset [expr {$window_channel / 2.0}]
    set y [expr {$north ? $centre + $offset : $centre - $offset - [height_of $inst]}]
    place_at $inst $core_left $y [expr {$north ? "MX" : "R0"}]

}
set lower [dict get $macros spectrum_1]
place_at $lower $spectrum_start [expr {$centre - $macro_pair_gap / 2.0 - [height_of $lower]}] R0
place_at [dict get $macros spectrum_0] $spectrum_start [expr {[top_of $lower] + $macro_pair_gap}] MX 0

# The back end's eight memories stand in four back-to-back pairs east of the lanes, from north to south phase
# bank 0, phase bank 1, reference and gain, with logic channels between them and the die edges. The channels are
# equal, unless results_channel sets the middle one, in front of the results pins, and the others share the rest.
set phase [by_name [dict get $macros phase]]
set pairs [list [lrange $phase 0 1] [lrange $phase 2 3] [by_name [dict get $macros reference]] [by_name [dict get $macros gain]]]
set pair_height [expr {2 * [height_of [lindex $phase 0]] + $macro_pair_gap}]
set pair_width [width_of [lindex $phase 0]]
if {$results_channel > 0} {
    set channel [expr {($core_top - $core_bottom - 4 * $pair_height - $results_channel) / 4.0}]
    set channels [list $channel $channel $results_channel $channel]
} else {
    set channel [expr {($core_top - $core_bottom - 4 * $pair_height) / 5.0}]
    set channels [list $channel $channel $channel $channel]
}
set x [expr {$lane_width + ($core_right - $lane_width - $pair_width) / 2.0}]
set y $core_top
foreach pair $pairs above $channels {
    set y [expr {$y - $above - $pair_height}]
    lassign $pair upper lower
    place_at $lower $x $y R0
    place_at $upper $x [expr {[top_of $lower] + $macro_pair_gap}] MX 0
}

# ROWS
# Rows are cut around every macro, which keeps cells at least one halo away from it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL BLOCKAGES
# A gap narrower than channel_blockage_below between two macros facing each other gets a soft blockage, so that
# global placement leaves it to the wires that pass through it; buffers and legalisation may still use it.
set placed [concat {*}[dict values $macros]]
foreach a $placed {
    foreach b $placed {
        if {[$a getName] >= [$b getName]} continue
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        set x_low [expr {max([$box_a xMin], [$box_b xMin])}]
        set x_high [expr {min([$box_a xMax], [$box_b xMax])}]
        set y_low [expr {max([$box_a yMin], [$box_b yMin])}]
        set y_high [expr {min([$box_a yMax], [$box_b yMax])}]
        set limit [ord::microns_to_dbu $channel_blockage_below]
        if {$x_high > $x_low && $y_low > $y_high && $y_low - $y_high < $limit} {
            set blockage [odb::dbBlockage_create $block $x_low $y_high $x_high $y_low]
            $blockage setSoft
        } elseif {$y_high > $y_low && $x_low > $x_high && $x_low - $x_high < $limit} {
            set blockage [odb::dbBlockage_create $block $x_high $y_low $x_low $y_high]
            $blockage setSoft
        }
    }
}

# PINS
# Pixel pins at the middle of the west edge, results pins at the middle of the east edge, and the rest on the
# south edge: clock, resets and clock enable with the scan ports in the gap between lane 1 and the back end,
# where the clock tree is rooted, and the AXI ports under the back end's south channel.
proc place_side {names layer x y_centre pitch} {
    set y [expr {$y_centre - ($pitch * ([llength $names] - 1)) / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}
proc place_south {names layer x pitch} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
proc port_names {pattern} {
    lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {![string match $pattern $name]} continue
        set name
    }]
}

place_side [port_names pix_*] $pin_layer_side 0 $centre $pin_pitch_side
place_side [port_names res_*] $pin_layer_side $die_width $centre $pin_pitch_side

set chains [lsort -integer [lmap name [port_names scan_in*] { regsub {.*\[([0-9]+)\]} $name {\1} }]]
set half [expr {[llength $chains] / 2}]
set south_core {}
foreach chain [lrange $chains 0 $half-1] { lappend south_core "scan_in\[$chain\]" "scan_out\[$chain\]" }
lappend south_core aclken rst_n clk aresetn scan_en
foreach chain [lrange $chains $half end] { lappend south_core "scan_in\[$chain\]" "scan_out\[$chain\]" }
set south_start [expr {$clock_pins_x - $pin_pitch_south * ([llength $south_core] - 1) / 2.0}]
place_south $south_core $pin_layer_south $south_start $pin_pitch_south
place_south [concat [port_names s_axi_*] irq] $pin_layer_south $axi_pins_start $pin_pitch_south

foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "port [$term getName] has no pin" }
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
