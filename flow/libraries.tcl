# Cell and macro views, as the sign-off timing picks them: the platform's where it has one, else the kit's.
proc macro_view {master kind corner} {
    set suffix [expr {$kind eq "lef" ? ".lef" : "_$corner.lib"}]
    set platform_view $::platform_dir/$kind/$master$suffix
    if {[file exists $platform_view]} { return $platform_view }
    return $::sram_dir/$kind/$master$suffix
}

proc read_libraries {corner macro_corner} {
    read_liberty $::platform_dir/lib/sg13g2_stdcell_$corner.lib
    foreach master $::macro_masters { read_liberty [macro_view $master lib $macro_corner] }
}

proc read_layout_views {} {
    read_lef $::platform_dir/lef/sg13g2_tech.lef
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    foreach master $::macro_masters { read_lef [macro_view $master lef {}] }
}

# Constraints of the functional mode, in the order of the settings
proc read_constraints {} {
    foreach file $::flow_sdc { read_sdc $file }
}

# Wire values for estimates, and the routing layers that signals may take
proc set_wire_values {} {
    if {$::wire_model eq "calibrated"} {
        source flow/rc_calibrated.tcl
        set_calibrated_wire_values
        return
    }
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::route_layer_min-$::route_layer_max
}

# Extraction of the routed wires into PREFIX.spef, or one file a corner where the wire values are calibrated
proc extract_routed {build stage} {
    if {$::wire_model eq "calibrated"} {
        source flow/rc_calibrated.tcl
        extract_calibrated $build $stage
        return
    }
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    write_spef $build/$stage.spef
    read_spef $build/$stage.spef
}
