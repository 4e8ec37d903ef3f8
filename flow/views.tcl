source flow/config.tcl
source flow/libraries.tcl
set stage $::env(VIEW_STAGE)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF)
file mkdir $views

# One corner in each session: with several loaded, the fast view takes the slow clock-to-output.
read_db $stage.odb
set macro_corner [expr {$corner eq $fast_corner ? $fast_macro_corner : $corner}]
read_libraries $corner $macro_corner
set ::clock_tree_built 1
read_sdc $views/fap_views.sdc
set_propagated_clock [all_clocks]

# Sign-off's own extraction at this corner, since the flow's nominal one reads slews up to 0.24 ns low
read_spef $spef

write_timing_model -library_name fap_top_$corner $views/fap_top_$corner.lib
if {$corner eq $slow_corner} {
    write_abstract_lef -bloat_occupied_layers $views/fap_top.lef
}
