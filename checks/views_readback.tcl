source flow/config.tcl
source flow/libraries.tcl

set views $::env(READBACK_VIEWS)
set corner $::env(READBACK_CORNER)
set side $::env(READBACK_SIDE)
set report [open $::env(READBACK_REPORT) w]
set macro_corner [expr {$corner eq $fast_corner ? $fast_macro_corner : $corner}]
set failures 0

proc note {text} {
    puts $::report $text
    flush $::report
}
proc fail {text} {
    note "FAIL $text"
    incr ::failures
}

# Latest arrival at a port, over its bits, rise and fall
proc latest_arrival {ports} {
    set latest {}
    foreach port [get_ports $ports] {
        set path [find_timing_paths -to $port -path_delay max -sort_by_slack]
        if {![llength $path]} { fail "no timed path to [get_full_name $port]"; continue }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    return $latest
}

# Setup asked at an input port: the period less the latest arrival that meets the worst path
proc port_setup {port} {
    set path [find_timing_paths -from [get_ports $port] -path_delay max -sort_by_slack]
    if {![llength $path]} { fail "no timed path from $port"; return {} }
    set arrival [get_property [lindex [get_property $path points] 0] arrival]
    set period [get_property [get_clocks clk] period]
    return [expr {$period - [get_property $path slack] - $arrival}]
}

# VIEWS
if {$side eq "database"} {
    read_db $::env(READBACK_DATABASE)
} else {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $macro_masters { read_lef [macro_view $master lef {}] }
}
read_libraries $corner $macro_corner

if {$side eq "netlist"} {
    # NETLIST AGAINST THE KIT
    read_verilog $views/fap_top.v
    link_design fap_top
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] { dict incr masters [[$inst getMaster] getName] }
    set unbound [lmap master [dict keys $masters] {
        if {[llength [get_lib_cells -quiet */$master]]} continue
        set master
    }]
    if {[llength $unbound]} { fail "cells without a timing view: $unbound" }
    set macros [llength [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]]
    note "netlist: [llength [$block getInsts]] instances of [dict size $masters] cells, $macros macros"
    if {$macros != 16} { fail "netlist has $macros macros, expected 16" }
}

if {$side ne "abstract"} {
    # CONSTRAINTS AND PARASITICS
    set ::clock_tree_built 1
    read_sdc $views/fap_views.sdc
    set_propagated_clock [all_clocks]
    read_spef $views/fap_top_$corner.spef
    # Nets without a load, such as unused address bits and macro outputs, carry no parasitics and time no path.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "no parasitic annotation summary"
        set unannotated 0
    }
    set loaded {}
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set driver [get_pins -quiet $name]
        if {![llength $driver]} { set driver [get_ports -quiet $name] }
        if {![llength $driver]} { fail "unannotated driver $name not found"; continue }
        set net [expr {[llength [get_pins -quiet $name]] ? [get_nets -of_objects $driver] : [get_nets $name]}]
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} { lappend loaded $name }
    }
    if {[llength $loaded]} { fail "[llength $loaded] loaded nets without parasitics: [lrange $loaded 0 9]" }
    note "parasitics: fap_top_$corner.spef, $unannotated drivers without parasitics, [llength $loaded] of them loaded"
} else {
    # ABSTRACT IN A WRAPPER
    read_lef $views/fap_top.lef
    read_liberty $views/fap_top_$corner.lib
    read_verilog $::env(READBACK_WRAPPER)
    link_design fap_top_wrapper
    set inst [[ord::get_db_block] findInst u_block]
    if {$inst eq "NULL"} { fail "wrapper has no instance of fap_top" }
    set bound 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getName] ne [[$iterm getMTerm] getName]} {
            fail "abstract pin [[$iterm getMTerm] getName] joins [$net getName]"
        }
        incr bound
    }
    set ports [llength [[ord::get_db_block] getBTerms]]
    note "abstract: $bound pins of fap_top bound to the wrapper's $ports ports"
    if {$bound != $ports} { fail "the wrapper has $ports ports, and $bound join a pin of the abstract" }

    # Only what reaches the results port: the clock, the specification's 5% OCV and that port's budgets. The model's
    # delay arcs leave the derates to the chip, while its checks hold them.
    create_clock -name clk -period 6.25 [get_ports clk]
    set_clock_uncertainty -setup 0.19 [all_clocks]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_propagated_clock [all_clocks]
    set_load 0.020 [get_ports -filter "direction == output" res_*]
    set_input_delay -clock clk -max 4.06 [get_ports res_ready]
    set_output_delay -clock clk -max 4.06 [get_ports -filter "direction == output" res_*]
}

# RESULTS PORT
set clock_to_data [latest_arrival res_data*]
set clock_to_valid [latest_arrival res_valid]
set ready_setup [port_setup res_ready]
foreach {name value} [list "clock_to_output res_data" $clock_to_data "clock_to_output res_valid" $clock_to_valid \
                          "setup res_ready" $ready_setup] {
    if {$value eq ""} continue
    note [format "figure %s %.4f" $name $value]
}

note [expr {$failures ? "FAIL $side $corner" : "PASS $side $corner"}]
close $report
exit [expr {$failures ? 1 : 0}]
