source flow/config.tcl
source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/3_pdn.odb
read_libraries $slow_corner $slow_corner
read_constraints
set_wire_values

# Repair keeps to the cells that synthesis may use: no clock gate without a test enable, and none of the cells
# that the platform bars.
set_dont_use $repair_dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
# The scan flops are cut into equal chains by x, and each chain runs north along the west half of its strip and
# back south along the east half, so that both of its ends lie near the south edge where its ports are.
set block [ord::get_db_block]
set scan_masters [lmap {plain scan} $scan_flop_map { set scan }]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 1 [lrange $strip 0 $middle-1]]
    set south [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
    set order [lmap flop [concat $north $south] { lindex $flop 2 }]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # scan_out is tied low in the RTL until the chain drives it
    set term [$block findBTerm "scan_out\[$chain\]"]
    set tied [$term getNet]
    if {$tied ne "NULL"} {
        $term disconnect
        foreach iterm [$tied getITerms] {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
        }
        if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
    }
    $term connect $previous
    puts "scan chain $chain: [llength $order] flops"
}

# DESIGN REPAIR
# scan_en is held by case analysis in this mode, and repair passes over constant nets, so it is freed while its
# buffer tree is built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# PLACED TIMING
estimate_parasitics -placement
report_design_area > $reports/4_place_area.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/4_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/4_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt

# Worst setup slack of each unit with an endpoint under 0.3 ns of slack; the unit is the endpoint's instance path
# up to three levels
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.3] {
    set endpoint [get_full_name [$path_end pin]]
    set levels [lrange [split [lindex [split $endpoint /] 0] .] 0 end-1]
    set unit [join [lrange $levels 0 2] .]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $endpoint]
    }
}
set units [open $reports/4_place_units.txt w]
foreach {unit entry} [lsort -stride 2 -real -index {1 0} $worst] {
    puts $units [format "%-40s %8.3f  %s" $unit [lindex $entry 0] [lindex $entry 1]]
}
close $units

set summary [open $reports/4_place_summary.txt w]
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}] }
}
puts $summary "wns [format %.3f [worst_slack -max]]"
puts $summary "tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold [format %.3f [worst_slack -min]]"
puts $summary "cell_area [format %.0f [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}]]"
close $summary

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
