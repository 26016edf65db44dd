source flow/open.tcl
source flow/route_procs.tcl
open_stage 14_droute

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# EXTRACTED TIMING
# Parasitics come from a session of their own, since extraction rewrites the
# wires that the router must read again here.
foreach scene {slow fast} { read_spef -corner $scene $run_dir/14_droute_$scene.spef }
# The port budgets of constraints/bre.sdc are figured from the mean clock
# arrival when the file is read, so it is read after the parasitics: read
# before them, the flow's mean was 1.33 ns at ss against 2.72 ns at sign-off,
# and every input took 1.39 ns more delay and every output 1.39 ns more hold
# than the sign-off's (R9: stamp inputs at 8.37 ns, four hold buffers on
# m_axis_tdata[7] and -0.146 ns of output setup at sign-off).
foreach file $sdc_files { read_sdc $file }
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# REPAIR
# Only new and resized cells may move, so the cells that were there are locked
# through legalization, and every net whose pins changed loses its wires.
proc signature {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName]:[$net getName] }
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] {*}[lsort $pins]]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [signature $inst]
}
# Buffers of the smallest drive are kept out: on routed nets, where the wire is
# already fixed, a clkbuf_1 chosen for the slew of a bare net was left driving
# diodes with 3.4 ns of slew in run R3.
# The rerouted nets' guides are judged at the tracks' full capacity, as in
# the ECO stages: with the tree of six registers a gate and SRAM pins on taps
# of their own, this stage's incremental guides came out congested at the
# default capacities and the detailed router refused them (DRT-0352, R6).
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers 0
set_dont_use [get_lib_cells $eco_dont_use]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# A net is touched when a cell on it is new, moved, resized or rewired, or
# was removed; its old pins are taken from before the repair.
set touched [dict create]
set after [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set after $name 1
    set now [signature $inst]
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
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $rerouted nets rerouted"
global_route -end_incremental -resistance_aware -allow_congestion
clear_congested_guides

# ROUTE
set_thread_count $route_threads
detailed_route -droute_end_iter $route_iterations -output_drc $run_dir/eco_drc.rpt -verbose 1

# ANTENNAS
# The detailed-route stage put the diodes in. Rerouted nets can break the rule
# again, so the rounds are repeated here, and the database is saved only
# without router violations.
antenna_rounds 2 $run_dir/eco_drc.rpt
check_antennas -report_file $run_dir/eco_antenna.rpt
route_clean $run_dir/eco_drc.rpt 2
save_stage 15_eco
