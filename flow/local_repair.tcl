# Local repair on a routed database: only the nets that a stage's added cells
# drive may get repeaters or a resized driver. Every other signal net, and in
# an ECO stage every existing cell, is marked do-not-touch for the resizer
# while it runs, then released. The added cells' nets have no extracted parasitics yet, so the
# resizer judges them from the placement estimate with the platform's layer
# RC; a repair that read them without parasitics took wire-load models with
# no wire (EST-0027) and left a clkbuf_2 driving 1.5 mm and 396 fF (run R5,
# wire22650).

# Instances of the block whose names are not keys of the dict `before`.
proc added_instances {before} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} { lappend added $inst }
    }
    return $added
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# An added cell's input on a net that an existing cell drives from farther
# than `reach` um is moved behind a buffer placed at that driver, so that the
# existing net keeps its length and the long wire becomes a net of the stage's
# own, which the repair may then buffer. Returns the buffers.
proc isolate_far_loads {added reach master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "local repair: no master $master_name" }
    set micron [$block getDbUnitsPerMicron]
    set is_added [dict create]
    foreach inst $added { dict set is_added $inst 1 }
    set buffers {}
    set count 0
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            set driver [net_driver $net]
            if {$driver eq "" || [dict exists $is_added [$driver getInst]]} continue
            lassign [$driver getAvgXY] found dx dy
            lassign [$iterm getAvgXY] found lx ly
            if {abs($dx - $lx) + abs($dy - $ly) <= $reach * $micron} continue
            set name ${prefix}_$count
            incr count
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            lassign [[$driver getInst] getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            $iterm disconnect
            $iterm connect $output
            lappend buffers $buffer
            puts "local repair: [$inst getName]/[[$iterm getMTerm] getName] moved off [$net getName] behind $name"
        }
    }
    return $buffers
}

# Names of the signal nets with a pin over its slew or capacitance limit in
# the present parasitics (the extraction, where it is read), from the
# report's violators.
proc violating_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets [dict create]
    set unknown 0
    foreach line [split $text \n] {
        if {![string match "*(VIOLATED)*" $line]} continue
        set name [lindex [regexp -inline {^\s*(\S+)} $line] 1]
        set pin [get_pins -quiet $name]
        set net ""
        if {[llength $pin]} {
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        } elseif {[llength [set port [get_ports -quiet $name]]]} {
            set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
        }
        if {$net eq "" || $net eq "NULL"} {
            incr unknown
            puts "local repair: no net found for violator $name, left out"
            continue
        }
        dict set nets [$net getName] 1
    }
    puts "local repair: [dict size $nets] violating nets, $unknown violators without a net"
    return [dict keys $nets]
}

# repair_design (slew, capacitance, fanout, wire length) on the signal nets
# that an added cell is on. With `own_loads` set (ECO stages), a net is
# repaired only when an added cell drives it and all its loads are added
# cells too, so that no existing cell is rewired.
# Timing is not repaired here: the placement estimate of the routed clock
# tree put hold at -1.5 ns on scan inputs that the extraction passes (trial
# on E4's rounding database), so setup and hold repair would chase paths that
# are not there. The routed-database rounds repair timing from extraction.
proc repair_local {added own_loads {extra_nets {}}} {
    global local_wire_length local_margin
    set block [ord::get_db_block]
    set is_added [dict create]
    foreach inst $added { dict set is_added $inst 1 }
    # Existing cells are held only where no existing cell may change; the
    # repeaters before an existing load rewire that load's pin, which the
    # resizer refuses on a held cell (RSZ-3006).
    set held_insts {}
    foreach inst [$block getInsts] {
        if {!$own_loads || [dict exists $is_added $inst] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
    set held_nets {}
    set open 0
    set extra [dict create]
    foreach name $extra_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set extra $net 1 }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} continue
        set free [dict exists $extra $net]
        if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            set driver [net_driver $net]
            if {$own_loads} {
                if {$driver ne "" && [dict exists $is_added [$driver getInst]]} {
                    set free 1
                    foreach iterm [$net getITerms] {
                        if {[$iterm isInputSignal] && ![dict exists $is_added [$iterm getInst]]} { set free 0 }
                    }
                    if {[llength [$net getBTerms]]} { set free 0 }
                }
            } else {
                foreach iterm [$net getITerms] {
                    if {[dict exists $is_added [$iterm getInst]]} { set free 1 }
                }
            }
        }
        if {$free} { incr open; continue }
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    puts "local repair: [llength $added] cells and $open nets open to the resizer"
    estimate_parasitics -placement
    repair_design -max_wire_length $local_wire_length -slew_margin $local_margin -cap_margin $local_margin
    foreach inst $held_insts { $inst setDoNotTouch 0 }
    foreach net $held_nets { $net setDoNotTouch 0 }
}
