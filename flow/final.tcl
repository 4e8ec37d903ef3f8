source flow/config.tcl
source flow/libraries.tcl
source flow/corners.tcl
source flow/finish.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

open_clocked_stage $build/6_repair.odb

fill_and_write $build $reports 7_final
routed_reports $reports 7_final

# ECO PREVIEW
# The second stepping tightens the transition limit to 0.8 ns and hold uncertainty by 20 ps; these are the nets and
# endpoints it will have to mend.
set_max_transition 0.8 [current_design]
report_check_types -max_slew -violators > $reports/7_final_eco_slew.txt
set_max_transition 1.2 [current_design]
set eco_file [open $reports/7_final_eco_slew.txt]
set eco_slew [regexp -all {VIOLATED} [read $eco_file]]
close $eco_file
set_case_analysis 0 [get_ports scan_en]
set eco_hold [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.02]
set eco_report [open $reports/7_final_eco_hold.txt w]
foreach path_end $eco_hold {
    puts $eco_report [format "%8.3f  %s" [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
}
close $eco_report

routed_summary $reports/7_final_summary.txt [list eco_slew_pins $eco_slew eco_hold_endpoints [llength $eco_hold]]
