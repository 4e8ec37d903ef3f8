source flow/config.tcl
source flow/libraries.tcl

set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/fap_func.sdc"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set spef [string map [list @CORNER@ $corner] $spef]

# DESIGN
if {[file extension $database] eq ".def"} {
    read_layout_views
    read_def $database
} else {
    read_db $database
}

# CORNER
switch $corner {
    slow { read_libraries $slow_corner $slow_corner }
    fast { read_libraries $fast_corner $fast_macro_corner }
    default { error "corner $corner is neither slow nor fast" }
}

# CONSTRAINTS
# The database holds a built tree, so the port budgets refer to the mean register arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_wire_values
set_propagated_clock [all_clocks]

# PARASITICS
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
