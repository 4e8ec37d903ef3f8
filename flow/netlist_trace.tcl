# Finding cells and nets of a placed or routed database by their connections.

proc instance_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin has no net" }
    $iterm getNet
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return {}
}

# The driver of NET behind any buffers and delay cells, which hold and slew repair put in
proc gate_of {net} {
    set inst [driver_of $net]
    while {$inst ne {} && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set inst [driver_of [[$inst findITerm A] getNet]]
    }
    return $inst
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# A net's root is the first cell behind it that is not a buffer or an inverter, or the port that drives it,
# with the number of inversions on the way taken modulo two.
proc root_of {net} {
    set inverted 0
    while {1} {
        set inst [driver_of $net]
        if {$inst eq {}} {
            set bterms [$net getBTerms]
            if {[llength $bterms] == 0} { return [list {} $inverted] }
            return [list [[lindex $bterms 0] getName] $inverted]
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } else {
            return [list [$inst getName] $inverted]
        }
    }
}
