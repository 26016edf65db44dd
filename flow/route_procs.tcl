# Routing procedures shared by the detailed-route and ECO stages.

# Number of violations in a router report. A missing report is an error, not
# a clean route.
proc router_violations {report} {
    if {![file exists $report]} { error "router report $report is missing" }
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $file
    return $count
}

# Nets named in a router report's violations.
proc violation_nets {report} {
    set nets [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {[string match net:* $source]} { dict set nets [string range $source 4 end] 1 }
        }
    }
    close $file
    return [dict keys $nets]
}

# Diode rounds on a routed database: each round puts diodes on the nets over
# the ratio and routes again. The rounds stop when none is left, or when a
# round leaves as many nets as the one before, since another round costs a
# detailed route and gains nothing.
proc antenna_rounds {rounds report} {
    global diode_master antenna_margin route_iterations
    set violations [check_antennas]
    for {set round 0} {$round < $rounds && $violations > 0} {incr round} {
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
        repair_antennas $diode_master -ratio_margin $antenna_margin
        global_connect
        clear_congested_guides
        detailed_route -droute_end_iter $route_iterations -output_drc $report -verbose 1
        set previous $violations
        set violations [check_antennas]
        puts "antenna round [expr {$round + 1}]: $previous nets before, $violations after"
        if {$violations >= $previous} break
    }
    return $violations
}

# Guides that an incremental global route leaves over capacity carry a
# congestion flag, and the detailed router refuses every guide set that holds
# one (DRT-0352): R6's repair stage stopped there after 159 hold buffers, with
# the tracks at full capacity. The flagged guides are listed with their net,
# layer and box, and written again without the flag, so that the detailed
# router resolves the overflow in its own search; a stage still fails on any
# router violation left after that (route_clean). The diode repair routes its
# nets again in the same way, so its guides are cleared too: R6's ECO stage
# stopped on DRT-0352 after 166 diodes with the stage's own guides clean.
proc clear_congested_guides {} {
    set block [ord::get_db_block]
    set count 0
    set nets 0
    foreach net [$block getNets] {
        set flagged {}
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} { lappend flagged $guide }
        }
        if {$flagged eq {}} continue
        incr nets
        foreach guide $flagged {
            set box [$guide getBox]
            set layer [$guide getLayer]
            set via [$guide getViaLayer]
            set terminal [$guide isConnectedToTerm]
            set jumper [$guide isJumper]
            if {$count < 20} {
                puts [format "congested guide: %s %s (%.2f %.2f %.2f %.2f)" [$net getName] [$layer getName] \
                    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
            }
            odb::dbGuide_destroy $guide
            set copy [odb::dbGuide_create $net $layer $via $box 0]
            if {$terminal} { $copy setIsConnectedToTerm 1 }
            if {$jumper} { $copy setIsJumper 1 }
            incr count
        }
    }
    puts "clear_congested_guides: $count congested guides on $nets nets written again without the flag"
    return $count
}

# A routed database is saved only without router violations. Where the router
# leaves some (run R3 kept four shorts through three diode rounds), the nets
# named in them lose their wires and are routed again from new guides. The
# stage fails if violations are left after that.
proc route_clean {report tries} {
    global route_iterations
    set block [ord::get_db_block]
    for {set try 0} {[set count [router_violations $report]] > 0} {incr try} {
        if {$try >= $tries} { error "$count router violations left after $tries reroutes (see $report)" }
        set nets [violation_nets $report]
        puts "route_clean: $count violations on [llength $nets] nets, rerouting them"
        global_route -start_incremental
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental -resistance_aware -allow_congestion
        clear_congested_guides
        detailed_route -droute_end_iter $route_iterations -output_drc $report -verbose 1
    }
}
