source flow/config.tcl
source flow/libraries.tcl
source flow/corners.tcl

# TYPICAL CORNER
# A saved stage database, read at the typical corner alone, so that no stage's timing is touched.
read_libraries typ_1p20V_25C typ_1p20V_25C
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database takes an extraction, a placed one the flow's own estimate from placement.
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    set_wire_values
    estimate_parasitics -placement
}

source flow/power_report.tcl
