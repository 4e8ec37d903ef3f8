source flow/config.tcl
set build $::env(FLOW_BUILD)

read_db $build/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Port that drives a net, straight or through buffers; empty if none
proc driving_port {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return {} }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}

# FLOPS TO SCAN FLOPS
# The reset synchronizer flops stay plain: their resets are held inactive in shift, and they must keep their
# value there. The first of each pair takes the raw reset on RESET_B or D, and the second takes its output on D.
set synchronizers {}
foreach inst [$block getInsts] {
    if {![dict exists $scan_flop_map [[$inst getMaster] getName]]} continue
    foreach pin {RESET_B D} {
        if {[driving_port [[$inst findITerm $pin] getNet]] in {rst_n aresetn}} { lappend synchronizers $inst }
    }
}
foreach first $synchronizers {
    foreach iterm [[[$first findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $scan_flop_map [[[$iterm getInst] getMaster] getName]]} {
            lappend synchronizers [$iterm getInst]
        }
    }
}
set synchronizers [lsort -unique $synchronizers]
if {[llength $synchronizers] != 4} {
    error "expected 4 reset synchronizer flops, found [llength $synchronizers]: [lmap inst $synchronizers { $inst getName }]"
}

# The scan twin has more pins, so each flop is made anew under its own name and joined to the same nets.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master] || $inst in $synchronizers} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master]] $name]
    dict for {pin net} $pins { [$flop findITerm $pin] connect $net }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $synchronizers] synchronizer flops kept: [lmap inst $synchronizers { $inst getName }]"

# CLOCK GATE TEST ENABLES
# Gates that synthesis inferred have their test enable tied low; in shift they must pass the clock. Gates of the
# RTL already take scan_en, straight or through buffers.
set joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {[driving_port $net] eq "scan_en"} continue
    set tie {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} { set tie [$iterm getInst] }
    }
    if {$tie eq ""} { error "clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor tied low" }
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    incr joined
}
puts "scan swap: $joined clock gate test enables joined to scan_en"

write_db $build/2_scan.odb
write_def $build/2_scan.def
