source flow/open.tcl
source flow/route_procs.tcl
source flow/eco_procs.tcl
source flow/local_repair.tcl
# The first round reads the second repair round's database and writes
# 17_polish; flow/polish2.tcl names the second round's input and output.
if {![info exists polish_in]} { set polish_in 16_fix; set polish_out 17_polish }
open_stage $polish_in

# SIGN-OFF ROUND
# The last repair on the routed database, judged on the extraction of the
# second round's own result (flow/Makefile). Timing is repaired by sizing and
# pin swaps only: they keep every net's pins, so the extracted parasitics
# stay valid for the repair's own timing (R7S: +0.03 ns in the flow, +0.027 ns
# at sign-off). Only the nets of changed, added and moved cells are routed
# again.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach scene {slow fast} { read_spef -corner $scene $run_dir/${polish_in}_$scene.spef }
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
report_tns -max

remove_fillers
set_dont_use [get_lib_cells $eco_dont_use]
set before [instance_signatures]
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers 0
global_route -start_incremental
repair_timing -setup -setup_margin $polish_setup_margin -repair_tns 100 -skip_gate_cloning -skip_buffering -skip_buffer_removal
# Faster cells take hold slack; a hold buffer is the one new net here.
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -max
report_tns -max
report_worst_slack -min
if {[info exists polish_electrical] && $polish_electrical} { source flow/electrical.tcl }
# Repeaters on the nets that the extraction reads over a slew or capacitance
# limit, where `polish_repeaters` is set (off: runs/r9q_polish_trials.rst).
# They come after the timing repair, since the local repair replaces the
# extracted parasitics with the placement estimate, and only on nets whose
# driver has setup slack to spare: a repeater placed from the estimate may
# route long, and on the trial R9Q one (wire22757, 534 fF) took u_solver's
# centred_held[31] to -0.77 ns at sign-off. Even so, the reroutes around the
# repeaters left -0.25 ns at sign-off on the trial R9S.
if {$polish_repeaters} {
    set violating {}
    set tight 0
    foreach name [violating_nets] {
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
        if {![llength $driver]} { error "polish: no driver pin found for violating net $name" }
        set slack [get_property [lindex $driver 0] slack_max]
        if {$slack ne "INF" && $slack < $polish_slack_headroom} { incr tight; continue }
        lappend violating $name
    }
    puts "polish: [llength $violating] violating nets open to repeaters, $tight left with less than $polish_slack_headroom ns of setup slack"
    set local_wire_length $polish_wire_length
    repair_local {} 0 $violating
}

set locked {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    # Added cells (hold buffers, repeaters) are legalized too: locked where
    # the resizer put them, a hold buffer on R9's database sat on a clock
    # gate, and the router left 8 violations there after two reroutes.
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
        continue
    }
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
puts "polish: $resized cells resized, [llength [added_instances $before]] added, [destroy_changed_wires $before] nets rerouted"
global_route -end_incremental -resistance_aware -allow_congestion
clear_congested_guides

# ROUTE
set_thread_count $route_threads
detailed_route -droute_end_iter $route_iterations -output_drc $run_dir/${polish_out}_drc.rpt -verbose 1
antenna_rounds 2 $run_dir/${polish_out}_drc.rpt
check_antennas -report_file $run_dir/${polish_out}_antenna.rpt
route_clean $run_dir/${polish_out}_drc.rpt 2

# FILLER
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $fill_masters
global_connect
check_placement -verbose

save_stage $polish_out
if {$polish_out eq "final"} {
    write_def $run_dir/final.def
    write_verilog $run_dir/final.v
}
