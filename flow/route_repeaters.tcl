# Repeaters on the routed wires of named nets, for the ECO sign-off round
# (flow/eco_polish.tcl). The plan comes from flow/route_repeaters.py.

# Repeaters on the routed path of the named nets (flow/route_repeaters.py),
# read from the stage's DEF: a net routed round a macro keeps the router's
# detour, which the resizer's Steiner tree doesn't see. Clock nets, nets a
# port drives and nets held from the resizer are left out. The repeaters are
# placed on the wires and legalized with the stage's other added cells.
# Returns the repeaters.
proc route_repeaters {names def_file length macro_length master_name prefix} {
    global run_dir
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "route repeaters: no master $master_name" }
    set pins_file $run_dir/${prefix}_pins.txt
    set plan_file $run_dir/${prefix}_plan.txt
    set file [open $pins_file w]
    # The macros, with a margin, are kept free of repeaters.
    set margin [expr {round($::eco_repeater_keepout * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        puts $file "keepout [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]"
    }
    set refs [dict create]
    set count 0
    set left 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
            || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} {
            incr left
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getInst] isDoNotTouch]} { incr left; continue }
        set root [expr {[[[$driver getInst] getMaster] isBlock] ? $macro_length : $length}]
        puts $file "net $name $root"
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { error "route repeaters: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
            if {$iterm eq $driver} {
                set role driver
            } elseif {[$iterm isInputSignal]} {
                if {[[$iterm getInst] isDoNotTouch]} continue
                set role load
            } else {
                continue
            }
            set ref p$count
            incr count
            dict set refs $ref $iterm
            set box [$iterm getBBox]
            puts $file "pin $role $x $y $ref [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    close $file
    exec python3 flow/route_repeaters.py $def_file $pins_file $length > $plan_file
    set output [dict create]
    set added {}
    set nets 0
    set skipped 0
    set file [open $plan_file]
    while {[gets $file line] >= 0} {
        set words [split $line]
        switch -- [lindex $words 0] {
            skip { incr skipped; continue }
            net {
                set net [$block findNet [lindex $words 1]]
                incr nets
                continue
            }
            repeater {}
            default { error "route repeaters: unparsed line in $plan_file: $line" }
        }
        lassign $words - id parent x y
        set name ${prefix}_$id
        set inst [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_net]
        dict set output $id $out
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        $inst setPlacementStatus PLACED
        if {$parent eq "-"} {
            [$inst findITerm A] connect $net
        } else {
            [$inst findITerm A] connect [dict get $output $parent]
        }
        [$inst findITerm X] connect $out
        # A child repeater (@ID) is connected when it is made: the plan
        # names parents first.
        foreach ref [lrange $words 5 end] {
            if {[string match @* $ref]} continue
            set iterm [dict get $refs $ref]
            $iterm disconnect
            $iterm connect $out
        }
        lappend added $inst
    }
    close $file
    puts "route repeaters: [llength $added] repeaters on $nets nets, $skipped nets without, $left left out"
    return $added
}
