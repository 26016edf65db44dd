# Procedures of the repair rounds on a routed database (flow/fix.tcl,
# flow/polish.tcl).

# Master, location and pin connections of every instance, to find the cells
# that a repair added, moved, resized or rewired.
proc instance_signatures {} {
    set signatures [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName]:[$net getName] }
        }
        dict set signatures [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] {*}[lsort $pins]]
    }
    return $signatures
}

# Every net on a changed or removed cell loses its wires, so that the
# incremental route gives it new ones. Returns the number of nets.
proc destroy_changed_wires {before} {
    set block [ord::get_db_block]
    set after [instance_signatures]
    set touched [dict create]
    dict for {name now} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        set pins [lrange $now 3 end]
        if {[dict exists $before $name]} { lappend pins {*}[lrange [dict get $before $name] 3 end] }
        foreach pin $pins { dict set touched [join [lrange [split $pin :] 1 end] :] 1 }
    }
    dict for {name old} $before {
        if {[dict exists $after $name]} continue
        foreach pin [lrange $old 3 end] { dict set touched [join [lrange [split $pin :] 1 end] :] 1 }
    }
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    return $rerouted
}
