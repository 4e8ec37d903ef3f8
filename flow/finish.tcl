# The end of a routed stage: fill, checks, layout files, extraction and the routed reports.

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc fill_and_write {build reports stage} {
    # FILL
    # Plain fill only: the kit's decap cells break rule M1.b.
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose

    # FINAL CHECKS
    detailed_route -check_only -output_drc $reports/${stage}_drc.rpt
    check_antennas -report_file $reports/${stage}_antenna.rpt
    check_power_grid -net VDD
    check_power_grid -net VSS

    # OUTPUTS
    # The database and DEF are written ahead of extraction, which drops the router's patches.
    write_db $build/$stage.odb
    write_def $build/$stage.def
    write_verilog -remove_cells $::fill_cells $build/$stage.v

    # EXTRACTED TIMING
    extract_routed $build $stage
}

proc routed_reports {reports stage} {
    report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -digits 3 \
        > $reports/${stage}_setup.txt
    foreach corner {slow fast} {
        report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $reports/${stage}_hold_$corner.txt
        report_clock_latency -scenes $corner > $reports/${stage}_clock_$corner.txt
        report_clock_skew -scenes $corner >> $reports/${stage}_clock_$corner.txt
    }
    # scan_en is constant in this mode, but its buffer tree switches in shift mode, whose slews sign-off holds to
    # the same limits: it is freed for the electrical reports.
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}

# Cell area and hold-cell area in um2. Hold repair names its cells hold<N>; fill cells are no part of the cell area.
proc cell_areas {} {
    set block [ord::get_db_block]
    set cell_area 0
    set hold_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $::fill_cells} continue
        set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
    }
    return [list $cell_area $hold_area]
}

# Summary of a routed stage, with the stage's own figures after the common ones
proc routed_summary {file figures} {
    lassign [cell_areas] cell_area hold_area
    set summary [open $file w]
    puts $summary "wns_slow [format %.3f [worst_slack -max -scene slow]]"
    puts $summary "tns_slow [format %.3f [total_negative_slack -max -scene slow]]"
    puts $summary "wns_fast [format %.3f [worst_slack -max -scene fast]]"
    puts $summary "hold_slow [format %.3f [worst_slack -min -scene slow]]"
    puts $summary "hold_fast [format %.3f [worst_slack -min -scene fast]]"
    puts $summary "cell_area [format %.0f $cell_area]"
    puts $summary "hold_area [format %.0f $hold_area] ([format %.2f [expr {100.0 * $hold_area / $cell_area}]]%)"
    dict for {name value} $figures { puts $summary "$name $value" }
    close $summary
}
