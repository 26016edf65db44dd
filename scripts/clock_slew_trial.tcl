# Clock-pin slew trial at global route: reads a tree stage's database (STAGE,
# default 11_cts) with tt_025C_1v80 alone, routes it globally with the flow's
# layers, no repair, and prints the slew at every flop and macro clock pin from
# the global-route estimate: the worst, the pins over 150 ps and the drivers
# of the worst pins. Trials are compared with each other at this point.
source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "11_cts"}]
set slew_limit 0.150
define_corners tt
read_liberty -corner tt $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $sram_libs { read_liberty -corner tt $lib }
read_db $run_dir/$stage.odb
foreach file $sdc_files { read_sdc $file }
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -resistance_aware -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
sta::worst_slack_cmd max

set slews {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend slews [list $slew $pin]
}
foreach pin [get_pins -hierarchical */u_sram/clk*] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend slews [list $slew $pin]
}
if {![llength $slews]} {
    puts "FAIL: no clock pins found"
    exit 1
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
set drivers [dict create]
foreach pair $slews {
    lassign $pair slew pin
    if {$slew <= $slew_limit} break
    incr over
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set db_inst [[sta::sta_to_db_pin $driver] getInst]
    dict incr drivers "[$db_inst getName] [[$db_inst getMaster] getName] [llength [get_pins -of_objects [get_nets -of_objects $pin]]]"
}
puts [format "slew trial %s: worst %.1f ps at %s, %d of %d clock pins over %.0f ps" $stage \
    [expr {[lindex $slews 0 0] * 1000}] [get_full_name [lindex $slews 0 1]] $over [llength $slews] [expr {$slew_limit * 1000}]]
dict for {driver pins} $drivers { puts "  driver $driver pins on net: $pins over" }
