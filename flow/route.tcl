source flow/config.tcl
source flow/libraries.tcl
source flow/corners.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

open_clocked_stage $build/5_cts.odb
set_dont_use $repair_dont_use

# GLOBAL ROUTE
# Metal2 and Metal3 are kept light, because crowding them slows detailed routing most; Metal5 also carries the grid.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$route_layer_max 0.15
global_route -congestion_report_file $reports/6_congestion.rpt
estimate_parasitics -global_routing

proc summary {file} {
    set out [open $file w]
    puts $out "wns [format %.3f [worst_slack -max]]"
    puts $out "tns [format %.3f [total_negative_slack -max]]"
    puts $out "hold [format %.3f [worst_slack -min]]"
    close $out
}
summary $reports/6_grt_before_repair.txt

# MACRO READ DATA
# The platform's Liberty gives A_DOUT of the 64x64 and 256x64 macros a capacitance limit of 6.4e-14 pF, which
# repair cannot meet, so it leaves those pins as they are. A read-data net whose load passes macro_dout_load gets a
# buffer beside its pin, which keeps it under the kit's own limit of 0.064 pF after extraction.
set macro_dout_load 0.045
global_route -start_incremental
set block [ord::get_db_block]
set dout_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach iterm [$inst getITerms] {
        if {[string match *DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict set dout_pins [get_full_name [get_pins [$iterm getName]]] $iterm
        }
    }
}
with_output_to_variable text { report_check_types -max_capacitance -violators -scenes slow }
set index 0
foreach {line name load} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $text] {
    if {![dict exists $dout_pins $name] || $load < $macro_dout_load} continue
    set iterm [dict get $dout_pins $name]
    set box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set y [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo - 2.0}]
    } else {
        set y [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo + 2.0}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins [$iterm getName]]] \
        -location [list $x $y] -buffer_name macro_read_$index -net_name macro_read_$index
    incr index
}
puts "macro read data: $index nets buffered"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# SCAN ENABLE
# scan_en is held by case analysis in this mode, and repair passes over constant nets, so it is freed while its
# buffer tree is repaired. The margins cover the spread of extracted wires at sign-off.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# REPAIR ON GLOBAL ROUTES
# The short nets into the macros extract faster than their global routes foretell, so hold repair sees 0.08 ns
# more uncertainty at the macro clock pins, on top of the margin that every endpoint gets.
set macro_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "name == A_CLK || name == B_CLK"]
repair_timing -setup -setup_margin 0.0
set_clock_uncertainty -hold 0.12 $macro_clocks
repair_timing -hold -hold_margin 0.1
set_clock_uncertainty -hold 0.04 $macro_clocks

# CONSTANT NETS
# The timer sees no edge behind a tie cell, nor on scan_en's tree while this mode holds it, so repair leaves their
# buffers and inverters at the size they came or shrinks them for area, while sign-off still times their slew (one
# buf_1 on scan_en's tree drove 430 um to 1.25 ns, runs/013). Each one whose net spans more than
# constant_net_span is made a size-4 cell.
set constant_net_span 150
set pending [list [[$block findBTerm scan_en] getNet]]
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
}
set resized 0
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach load [$net getITerms] {
        set next [$load getInst]
        if {[$load isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$next getMaster] getName] -> kind size]} continue
        set output [[$next findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        if {$output eq "NULL"} continue
        lappend pending $output
        if {$size >= 4} continue
        set box [$output getTermBBox]
        if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] <= $constant_net_span} continue
        replace_cell [get_cells [$next getName]] sg13g2_${kind}_4
        incr resized
    }
}
puts "constant nets: $resized drivers resized"
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
summary $reports/6_grt_summary.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -digits 3 \
    > $reports/6_grt_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/6_grt_hold.txt
write_db $build/6_grt.odb

# ANTENNAS
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement -verbose
global_route -end_incremental
check_antennas -report_file $reports/6_antenna_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $route_layer_max
check_antennas -report_file $reports/6_antenna.rpt

write_db $build/6_route.odb
