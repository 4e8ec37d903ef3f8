source flow/config.tcl
source flow/libraries.tcl
source flow/corners.tcl
source flow/incremental.tcl
source flow/finish.tcl
source flow/netlist_trace.tcl
set base $::env(FLOW_BUILD)
set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports
set hold_margin 0.08
set data_transition_limit 0.8  ;# constraints/fap_eco.sdc

# REVISION C ON FAP_SPARE
# IRQ_STATUS.no_peak and IRQ_ENABLE bit 3, made of spare cells and new wires on fap_spare's routed database. No
# cell is added, removed, moved or resized: a spare's inputs leave their tie nets for the new nets.
open_clocked_stage $base/7_final.odb
set block [ord::get_db_block]
set before [cell_states]

# Checks that a cell is of the expected kind, so that a rebuilt base with other logic stops the script.
proc expect {inst pattern what} {
    if {$inst eq {} || ![string match $pattern [[$inst getMaster] getName]]} {
        error "metal eco: $what is not a $pattern"
    }
    return $inst
}
proc root_name {net} { lindex [root_of $net] 0 }
proc expect_root {net name inverted what} {
    lassign [root_of $net] root parity
    if {$root ne $name || $parity != $inverted} { error "metal eco: $what comes from $root ($parity), not $name" }
}

# EXISTING LOGIC
# The new bit takes the nets that bit 0 of the same registers uses, found from the registers of the RTL.
set caught0 [instance_of {u_regfile.caught[0]$_DFF_PN0_}]
set status0 [instance_of {u_regfile.irq_status[0]$_DFF_PN0_}]
set enable0 [instance_of {u_regfile.irq_enable[0]$_DFFE_PN0P_}]
set irq_flop [instance_of {u_regfile.irq$_DFF_PN0_}]
set read_flop [instance_of {u_axi_slave.s_axi_rdata[3]$_DFFE_PN0P_}]
set data3 [pin_net [instance_of {u_axi_slave.data[3]$_DFFE_PN0P_}] Q]
set diff_valid [pin_net [instance_of {u_tracker.diff_valid$_DFF_PN0_}] Q]
set diff_ok [pin_net [instance_of {u_tracker.diff_ok$_DFFE_PN0P_}] Q]

# caught[0] holds its event until aclken: caught & !aclken | event
set hold_gate [expect [gate_of [pin_net $caught0 D]] sg13g2_a21o_* "the driver of caught\[0\]/D"]
expect_root [pin_net $hold_gate A2] [$caught0 getName] 0 "caught\[0\]'s hold term"
set not_aclken [pin_net $hold_gate A1]
expect_root $not_aclken aclken 1 "the hold term's enable"

# irq_status[0]: status & !(write decode & data[0]) | caught[0]
set status_gate [expect [gate_of [pin_net $status0 D]] sg13g2_a21o_* "the driver of irq_status\[0\]/D"]
expect_root [pin_net $status_gate A2] [$status0 getName] 0 "irq_status\[0\]'s hold term"
set clear_gate [expect [gate_of [pin_net $status_gate A1]] sg13g2_nand2_* "the clear of irq_status\[0\]"]
set status_decode {}
foreach pin {A B} {
    set net [pin_net $clear_gate $pin]
    if {[root_name $net] eq [[instance_of {u_axi_slave.data[0]$_DFFE_PN0P_}] getName]} continue
    set status_decode $net
}
set decode_gate [expect [gate_of $status_decode] sg13g2_and3_* "the IRQ_STATUS write decode"]

# The write decode is the access term, address bits 3 and 2 both high, and bits 5 and 4 both low.
set address {}
foreach pin {A B C} {
    set net [pin_net $decode_gate $pin]
    set gate [gate_of $net]
    set master [[$gate getMaster] getName]
    if {[string match sg13g2_and2_* $master]} {
        set index_low $net
        foreach input {A B} { dict set address [root_name [pin_net $gate $input]] [pin_net $gate $input] }
    } elseif {[string match sg13g2_nor2_* $master]} {
        set index_high_low $net
        foreach input {A B} { dict set address [root_name [pin_net $gate $input]] [pin_net $gate $input] }
    } else {
        set access_write $net
    }
}
foreach bit {2 3 4 5} {
    set name [[instance_of "u_axi_slave.address\[$bit\]\$_DFFE_PN0P_"] getName]
    if {![dict exists $address $name]} { error "metal eco: address bit $bit not found at the write decode" }
    set address_bit($bit) [dict get $address $name]
    expect_root $address_bit($bit) $name 0 "address bit $bit"
}

# The read select is the same hit and state terms without the write flag. Where synthesis built no such gate, a
# spare makes it below.
set access_gate [expect [gate_of $access_write] sg13g2_and3_* "the write access term"]
set writing_flop [[instance_of {u_axi_slave.writing$_DFFE_PN0P_}] getName]
set terms {}
foreach pin {A B C} {
    set net [pin_net $access_gate $pin]
    if {[root_of $net] eq [list $writing_flop 0]} continue
    lappend terms $net
}
if {[llength $terms] != 2} { error "metal eco: the write access term is not the write flag and two other terms" }
lassign $terms hit state
set read_select {}
foreach iterm [$hit getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_and2_* [[$gate getMaster] getName]]} continue
    if {[pin_net $gate A] eq $state || [pin_net $gate B] eq $state} { set read_select [pin_net $gate X] }
}

# irq_enable[0]: D = decode ? data[0] : enable, as an inverted a22oi whose B2 is the decode
set enable_gate [expect [gate_of [pin_net $enable0 D]] sg13g2_inv_* "the driver of irq_enable\[0\]/D"]
set enable_mux [expect [gate_of [pin_net $enable_gate A]] sg13g2_a22oi_* "the IRQ_ENABLE bit 0 mux"]
expect_root [pin_net $enable_mux A2] [$enable0 getName] 0 "irq_enable\[0\]'s hold term"
set enable_decode [pin_net $enable_mux B2]
if {[pin_net [expect [gate_of $enable_decode] sg13g2_inv_* "the IRQ_ENABLE decode"] A] ne [pin_net $enable_mux A1]} {
    error "metal eco: the IRQ_ENABLE decode is not the inverse of the mux's A1"
}

# irq: nand2 of the two terms for bits 1 and 2 and the term for bit 0
set irq_gate [expect [gate_of [pin_net $irq_flop D]] sg13g2_nand2_* "the driver of irq/D"]
set irq_net [pin_net $irq_gate Y]

# SPARES
# The nearest unused spare of each kind to a cell of the function it joins. A spare flop named *_aclk_* is on
# aclk, any other on clk.
set used {}
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spares $inst }
}
proc take_spare {master near {domain logic}} {
    global used spares
    set point [centre_of $near]
    set best {}
    set best_distance {}
    foreach inst $spares {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $master || [dict exists $used $name]} continue
        set on_aclk [string match *_aclk_sdf* $name]
        if {($domain eq "aclk" && !$on_aclk) || ($domain eq "clk" && $on_aclk)} continue
        lassign [centre_of $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq {}} { error "metal eco: no spare $master left near [$near getName]" }
    dict set used [$best getName] [ord::dbu_to_microns $best_distance]
    $best setDoNotTouch 0
    return $best
}

# The net of the same source and sense as NET that has the fewest loads, so that a spare input breaks no fanout
# limit. The copies are the nets behind buffers, delay cells and pairs of inverters of NET's source.
proc tap_of {net} {
    if {[load_count $net] < 8} { return $net }
    lassign [root_of $net] root parity
    set driver [driver_of $net]
    while {$driver ne {} && [regexp {sg13g2_(buf|dlygate|inv)_} [[$driver getMaster] getName]]} {
        set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver eq {}} { return $net }
    set queue {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [list [$iterm getNet] 0] }
    }
    set best $net
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry candidate sense
        if {$sense == $parity && [load_count $candidate] < [load_count $best]} { set best $candidate }
        foreach iterm [$candidate getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            set master [[$load getMaster] getName]
            if {[regexp {sg13g2_(buf|dlygate)} $master]} {
                lappend queue [list [pin_net $load X] $sense]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend queue [list [pin_net $load Y] [expr {!$sense}]]
            }
        }
    }
    if {[load_count $best] >= 8} { error "metal eco: every copy of [$net getName] has 8 loads" }
    return $best
}

# Connects a spare's inputs, taking each off its tie net, and gives its output a new net, or NET
set touched {}
proc connect_inputs {inst inputs} {
    global touched
    foreach {pin input} $inputs {
        if {![string match revc_* [$input getName]]} { set input [tap_of $input] }
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie ne "NULL"} {
            $iterm disconnect
            dict set touched [$tie getName] $tie
        }
        $iterm connect $input
        dict set touched [$input getName] $input
    }
}
proc connect_spare {inst inputs output {net {}}} {
    global block touched
    connect_inputs $inst $inputs
    if {$net eq {}} { set net [odb::dbNet_create $block $output] }
    set pin [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
    return $net
}

# NO_PEAK EVENT
# diff_valid & !diff_ok, at the tracker
set diff_ok_n [connect_spare [take_spare sg13g2_inv_1 [driver_of $diff_ok]] [list A $diff_ok] revc_diff_ok_n]
set no_peak [connect_spare [take_spare sg13g2_and2_1 [driver_of $diff_ok]] [list A $diff_valid B $diff_ok_n] revc_no_peak]

# REGISTERS
set caught3 [take_spare sg13g2_sdfrbpq_1 $caught0 clk]
set status3 [take_spare sg13g2_sdfrbpq_1 $status0 aclk]
set enable3 [take_spare sg13g2_sdfrbpq_1 $enable0 aclk]
foreach {spare register} [list $caught3 $caught0 $status3 $status0 $enable3 $enable0] {
    foreach pin {CLK RESET_B} {
        if {[root_name [pin_net $spare $pin]] ne [root_name [pin_net $register $pin]]} {
            error "metal eco: [$spare getName]/$pin does not come from the source of [$register getName]/$pin"
        }
    }
}
set caught3_q [pin_net $caught3 Q]
set status3_q [pin_net $status3 Q]
set enable3_q [pin_net $enable3 Q]

# caught[3] = caught[3] & !aclken | no_peak
set caught3_hold_n [connect_spare [take_spare sg13g2_a21oi_1 $caught0] [list A1 $caught3_q A2 $not_aclken B1 $no_peak] \
    revc_caught3_next_n]
set caught3_next [connect_spare [take_spare sg13g2_inv_1 $caught0] [list A $caught3_hold_n] revc_caught3_next]
connect_inputs $caught3 [list D $caught3_next]

# irq_status[3] = irq_status[3] & !(IRQ_STATUS write & wdata[3]) | caught[3]
set clear3_n [connect_spare [take_spare sg13g2_nand2_1 $status0] [list A $status_decode B $data3] revc_clear3_n]
set status3_next_n [connect_spare [take_spare sg13g2_a21oi_1 $status0] [list A1 $status3_q A2 $clear3_n B1 $caught3_q] \
    revc_status3_next_n]
set status3_next [connect_spare [take_spare sg13g2_inv_1 $status0] [list A $status3_next_n] revc_status3_next]
connect_inputs $status3 [list D $status3_next]

# irq_enable[3] = IRQ_ENABLE write ? wdata[3] : irq_enable[3]
set enable3_next [connect_spare [take_spare sg13g2_mux2_1 $enable0] [list A0 $enable3_q A1 $data3 S $enable_decode] \
    revc_enable3_next]
connect_inputs $enable3 [list D $enable3_next]

# irq takes a third term: nand3 in place of the nand2, whose output is left open
set irq_term3_n [connect_spare [take_spare sg13g2_nand2_1 $irq_flop] [list A $status3_q B $enable3_q] revc_irq_term3_n]
set irq_a [pin_net $irq_gate A]
set irq_b [pin_net $irq_gate B]
[$irq_gate findITerm Y] disconnect
dict set touched [$irq_net getName] $irq_net
connect_spare [take_spare sg13g2_nand3_1 $irq_flop] [list A $irq_a B $irq_b C $irq_term3_n] {} $irq_net

# READ DATA BIT 3
# rdata[3] | select & (index 3 & irq_status[3] | index 4 & irq_enable[3]), with index 4 = !a5 & a4 & !a3 & !a2.
# The index terms are made from the address flops, since the decode's own gates are small and far from the spares.
set index_low [connect_spare [take_spare sg13g2_and2_1 $read_flop] [list A $address_bit(3) B $address_bit(2)] \
    revc_index_low]
set index_high_low [connect_spare [take_spare sg13g2_nor2_1 $read_flop] [list A $address_bit(5) B $address_bit(4)] \
    revc_index_high_low]
set index3 [connect_spare [take_spare sg13g2_and2_1 $read_flop] [list A $index_low B $index_high_low] revc_index3]
set low_zero [connect_spare [take_spare sg13g2_nor2_1 $read_flop] [list A $address_bit(3) B $address_bit(2)] revc_index_low_zero]
set index4_n [connect_spare [take_spare sg13g2_nand2_1 $read_flop] [list A $address_bit(4) B $low_zero] revc_index4_low_n]
set index4 [connect_spare [take_spare sg13g2_nor2_1 $read_flop] [list A $address_bit(5) B $index4_n] revc_index4]
set term_n [connect_spare [take_spare sg13g2_a22oi_1 $read_flop] \
    [list A1 $index3 A2 $status3_q B1 $index4 B2 $enable3_q] revc_read3_term_n]
set term [connect_spare [take_spare sg13g2_inv_1 $read_flop] [list A $term_n] revc_read3_term]
if {$read_select eq {}} {
    set read_select [connect_spare [take_spare sg13g2_and2_1 $read_flop] [list A $hit B $state] revc_read_select]
}
set selected_n [connect_spare [take_spare sg13g2_nand2_1 $read_flop] [list A $read_select B $term] revc_read3_selected_n]
set read_old [pin_net $read_flop D]
set read_old_n [connect_spare [take_spare sg13g2_inv_1 $read_flop] [list A $read_old] revc_read3_old_n]
set read_new [connect_spare [take_spare sg13g2_nand2_1 $read_flop] [list A $read_old_n B $selected_n] revc_read3_next]
[$read_flop findITerm D] disconnect
[$read_flop findITerm D] connect $read_new
dict set touched [$read_old getName] $read_old

# REROUTE
# Only the nets whose pins changed lose their wires. The router keeps every cell where it is.
proc reroute {} {
    global touched reports route_layer_max
    global_route -start_incremental
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "metal eco: [dict size $touched] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $reports/8_eco_route_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer $route_layer_max
}
reroute
set rerouted $touched

# TRANSITIONS AND HOLD
# On the extracted wires, a rerouted net with a pin over 90% of the transition limit hands the spares that the
# change hung on it to a spare buf_4 beside its driver, and a new register input with less than the flow's hold
# margin at either corner takes its cluster's delay cell in front of it. Both are judged once, then routed.
set new_pins [list [$caught3 findITerm D] [$status3 findITerm D] [$enable3 findITerm D] [$irq_flop findITerm D] \
    [$read_flop findITerm D]]
proc hold_slack {iterm} {
    set pin [get_pins [$iterm getName]]
    set worst 1e9
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay min -scenes $corner -to $pin] 0]
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    return $worst
}
proc worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}
extract_routed $build 8_eco_first
set slew_limit [expr {0.9 * $data_transition_limit}]
set changed $touched
set touched {}
set buffered {}
dict for {name net} $changed {
    set driver [driver_of $net]
    if {$driver eq {} || [string match spare_*_tie* $name]} continue
    set slew [worst_slew $net]
    if {$slew <= $slew_limit} continue
    set moved {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match spare_* [[$iterm getInst] getName]]} { lappend moved $iterm }
    }
    if {[llength $moved] == 0} { error "metal eco: $name reaches [format %.3f $slew] ns with no spare on it" }
    set buffer [take_spare sg13g2_buf_4 $driver]
    set output [connect_spare $buffer [list A $net] "revc_buffered[llength $buffered]"]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    dict set touched $name $net
    lappend buffered [format "%s %.3f" $name $slew]
}
set delayed {}
foreach iterm $new_pins {
    set slack [hold_slack $iterm]
    if {$slack >= $hold_margin} continue
    set flop [$iterm getInst]
    set data [$iterm getNet]
    $iterm disconnect
    set delayed_net [connect_spare [take_spare sg13g2_dlygate4sd3_1 $flop] [list A $data] "revc_delayed[llength $delayed]"]
    $iterm connect $delayed_net
    lappend delayed [format "%s %.3f" [$iterm getName] $slack]
}
if {[llength $buffered] > 0} { puts "metal eco: buffers behind [join $buffered {, }]" }
if {[llength $delayed] > 0} { puts "metal eco: delay cells in front of [join $delayed {, }]" }
if {[dict size $touched] > 0} {
    reroute
    set rerouted [dict merge $rerouted $touched]
}

# CHANGES
# Against fap_spare, fill cells included: every figure must be 0.
lassign [cell_changes $before] added resized moved removed
if {$added + $resized + $moved + $removed > 0} {
    error "metal eco: $added cells added, $removed removed, $resized resized and $moved moved"
}

# FINAL CHECKS AND OUTPUTS
detailed_route -check_only -output_drc $reports/8_eco_drc.rpt
check_antennas -report_file $reports/8_eco_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/8_eco.odb
write_def $build/8_eco.def
write_verilog -remove_cells $::fill_cells $build/8_eco.v
extract_routed $build 8_eco

# REPORTS
routed_reports $reports 8_eco
set_case_analysis 0 [get_ports scan_en]
routed_summary $reports/8_eco_summary.txt [list cells_added $added cells_resized $resized cells_moved $moved \
    cells_removed $removed nets_rerouted [dict size $rerouted] spares_used [dict size $used] \
    buffers [llength $buffered] delay_cells [llength $delayed]]

# The spares used by kind, and every new register's paths at both corners
set kinds {}
dict for {name distance} $used {
    dict incr kinds [[[$block findInst $name] getMaster] getName]
}
set report [open $reports/8_eco_spares.txt w]
puts $report "spares used [dict size $used], nets rerouted [dict size $rerouted]"
dict for {master count} $kinds { puts $report [format "  %-24s %3d" $master $count] }
dict for {name distance} $used { puts $report [format "  %-32s %7.1f um from its anchor" $name $distance] }
close $report
set endpoints [lmap iterm $new_pins { get_pins [$iterm getName] }]
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -to $endpoints -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3 > $reports/8_eco_new_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -to $endpoints -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3 > $reports/8_eco_new_hold_$corner.txt
}
set paths [open $reports/8_eco_new_paths.txt w]
foreach iterm $new_pins {
    set pin [get_pins [$iterm getName]]
    set row [list [$iterm getName]]
    foreach corner {slow fast} {
        set setup [lindex [find_timing_paths -path_delay max -scenes $corner -to $pin] 0]
        set hold [lindex [find_timing_paths -path_delay min -scenes $corner -to $pin] 0]
        lappend row $corner [format %.3f [sta::time_sta_ui [$setup slack]]] [format %.3f [sta::time_sta_ui [$hold slack]]]
    }
    puts $paths [join $row " "]
}
close $paths
