# Clock tree trial at global route: reads a tree stage's database (STAGE,
# default 11_cts) with the slow corner alone, routes it globally with the
# flow's layers and adjustments, no repair, and prints the clk insertion at
# ss_100C_1v60 from the global-route estimate: worst, mean and best over flop
# and macro clock pins, pins over the limit, and the stages to the worst pin.
# Trials are compared with each other at this point, not with sign-off, which
# extracts the routed wires and reads about 0.2 ns more (runs/r3_clock_trials.rst).
set scenes slow
source flow/open.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "11_cts"}]
open_stage $stage
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -resistance_aware -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing

proc latest {pin} {
    set time ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![string match "* clk ^ (clock prop)*" [$path tag]]} continue
        set arrival [expr {[$path arrival] * 1e9}]
        if {$time eq "" || $arrival > $time} { set time $arrival }
    }
    $paths finish
    return $time
}

sta::worst_slack_cmd max
set pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock"]
set times {}
set worst_pin ""
set worst 0.0
set over 0
foreach pin $pins {
    set time [latest $pin]
    if {$time eq ""} {
        puts "FAIL: [get_full_name $pin] has no propagated arrival"
        exit 1
    }
    lappend times $time
    if {$time > $insertion_limit} { incr over }
    if {$time > $worst} {
        set worst $time
        set worst_pin $pin
    }
}
puts [format "trial %s: worst %.3f ns, mean %.3f ns, best %.3f ns, %d of %d pins over %.1f ns" $stage \
    $worst [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
    $over [llength $times] $insertion_limit]
puts "worst pin: [get_full_name $worst_pin]"
# Stages from the worst pin back to the port: each driver, its place, the
# latest arrival at its clock input and its loads.
set pin $worst_pin
for {set depth 0} {$depth < 12} {incr depth} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} {
        puts "  port [get_full_name $net]"
        break
    }
    set db_inst [[sta::sta_to_db_pin $driver] getInst]
    set cell [get_cells -of_objects $driver]
    set input [get_pins -of_objects $cell -filter "direction==input && (name==A || name==CLK)"]
    lassign [$db_inst getLocation] x y
    puts [format "  %-30s %-26s (%7.1f, %7.1f) in %.3f ns, %d loads" [get_full_name $cell] \
        [[$db_inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [latest $input] \
        [expr {[llength [get_pins -of_objects $net]] - 1}]]
    set pin $input
}
