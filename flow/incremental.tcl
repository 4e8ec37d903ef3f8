# Changes on a routed database: what each cell was, and the wires that must go after an edit.

proc cell_states {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Nets on every cell that was added, resized or moved lose their wires, so that the router connects them again.
proc destroy_changed_wires {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set changed [$net getName] $net
        }
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [dict size $changed]
}

# Cells added, resized, moved and removed since the states of cell_states
proc cell_changes {before} {
    set added 0
    set resized 0
    set moved 0
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        dict set kept $name 1
        if {![dict exists $before $name]} {
            incr added
            continue
        }
        lassign [dict get $before $name] master location orient
        if {[[$inst getMaster] getName] ne $master} { incr resized }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
    }
    set removed [llength [lmap name [dict keys $before] { if {[dict exists $kept $name]} continue; set name }]]
    list $added $resized $moved $removed
}
