# Slow and fast corners in one session: setup at slow, hold at both. The macros' fast view is at -55 C.
proc read_corners {} {
    define_corners slow fast
    foreach {corner cell_corner macro_corner} [list slow $::slow_corner $::slow_corner fast $::fast_corner $::fast_macro_corner] {
        read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
        foreach master $::macro_masters { read_liberty -corner $corner [macro_view $master lib $macro_corner] }
    }
}

# A stage after the clock tree: both corners, the functional constraints and propagated clocks.
proc open_clocked_stage {db} {
    read_db $db
    read_corners
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_wire_values
}
