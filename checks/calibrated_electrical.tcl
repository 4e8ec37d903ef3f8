source flow/config.tcl
source flow/libraries.tcl
source flow/corners.tcl
source flow/rc_calibrated.tcl
set out $::env(CHECK_OUT)
set stage $::env(CHECK_STAGE)
file mkdir $out

# DESIGN AND CONSTRAINTS
open_clocked_stage $::env(CHECK_DB)
foreach file $::env(CHECK_SDC) { read_sdc $file }

# CALIBRATED PARASITICS
extract_calibrated $out $stage

# ELECTRICAL
# scan_en is freed, since its tree switches in shift mode, whose slews sign-off holds to the same limits.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_electrical.txt
set slews [lmap pin [get_pins -of_objects [get_cells *]] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set slew
}]
set summary [open $out/${stage}_slew.txt w]
puts $summary "worst_slew [format %.3f [tcl::mathfunc::max {*}$slews]]"
close $summary
