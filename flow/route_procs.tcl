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
        detailed_route -droute_end_iter $route_iterations -output_drc $report -verbose 1
        set previous $violations
        set violations [check_antennas]
        puts "antenna round [expr {$round + 1}]: $previous nets before, $violations after"
        if {$violations >= $previous} break
    }
    return $violations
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
        detailed_route -droute_end_iter $route_iterations -output_drc $report -verbose 1
    }
}
