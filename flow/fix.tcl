source flow/open.tcl
source flow/route_procs.tcl
source flow/eco_procs.tcl
source flow/local_repair.tcl
open_stage 15_finish

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# EXTRACTED TIMING
foreach scene {slow fast} { read_spef -corner $scene $run_dir/15_finish_$scene.spef }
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
# A second round on the finished database, from parasitics that include the
# ECO stage's own reroutes and diodes. In run R4 those left wire repeaters
# driving up to 438 fF with 3.6 ns of slew.
remove_fillers
set_dont_use [get_lib_cells $eco_dont_use]
set before [instance_signatures]
set violating [violating_nets]
puts "fix: [llength $violating] nets over a slew or capacitance limit in the extraction"
# The rerouted nets' guides are judged at the tracks' full capacity, as in
# the ECO stages: with the tree of six registers a gate and SRAM pins on taps
# of their own, this stage's incremental guides came out congested at the
# default capacities and the detailed router refused them (DRT-0352, R6).
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers 0
global_route -start_incremental
repair_design
# Sizing and pin swaps only: a clone or a buffer makes connections that the
# extraction has not seen, judged without wire. A trial on the finished
# database cloned a buffer onto u_coarse/_1000_/Y and left it driving 102 fF
# with 1.94 ns of slew, -1.23 ns of setup.
repair_timing -setup -setup_margin $fix_setup_margin -repair_tns 100 -skip_gate_cloning -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -max
report_worst_slack -min

# The cells added above are on nets that the extraction has not seen, and
# repair_design's repeaters come from its own wire model: after it, a trial
# on R5's finished database still read 143 slew pins over in the extraction,
# against 174 before. Those nets, the nets of the cells it resized and the
# extraction's violators get a second pass, judged from the placement
# estimate with margins and a longest wire (flow/local_repair.tcl): 103 slew
# and 7 capacitance pins over in the same trial (runs/r6_repair_trials.rst).
set added [added_instances $before]
set changed $added
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "fix: [llength $added] cells added and [expr {[llength $changed] - [llength $added]}] resized before the local pass"
repair_local $changed 0 $violating
puts "fix: [llength [added_instances $before]] cells added in all, [llength $added] before the local pass"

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
puts "fix: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [destroy_changed_wires $before] nets rerouted"
global_route -end_incremental -resistance_aware -allow_congestion
clear_congested_guides

# ROUTE
set_thread_count $route_threads
detailed_route -droute_end_iter $route_iterations -output_drc $run_dir/fix_drc.rpt -verbose 1
antenna_rounds 2 $run_dir/fix_drc.rpt
check_antennas -report_file $run_dir/fix_antenna.rpt
route_clean $run_dir/fix_drc.rpt 2

# FILLER
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $fill_masters
global_connect
check_placement -verbose

save_stage 16_fix
