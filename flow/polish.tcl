source flow/open.tcl
source flow/route_procs.tcl
source flow/eco_procs.tcl
open_stage 16_fix

# SIGN-OFF ROUND
# The last repair on the routed database, judged on the extraction of the
# second round's own result (flow/Makefile). Only sizing and pin swaps: they
# keep every net's pins, so the extracted parasitics stay valid for the
# repair's own timing, and only the nets of resized cells and of cells that
# legalization moves are routed again.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach file $sdc_files { read_sdc $file }
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
foreach scene {slow fast} { read_spef -corner $scene $run_dir/16_fix_$scene.spef }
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

set locked {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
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
puts "polish: $resized cells resized, [destroy_changed_wires $before] nets rerouted"
global_route -end_incremental -resistance_aware -allow_congestion
clear_congested_guides

# ROUTE
set_thread_count $route_threads
detailed_route -droute_end_iter $route_iterations -output_drc $run_dir/polish_drc.rpt -verbose 1
antenna_rounds 2 $run_dir/polish_drc.rpt
check_antennas -report_file $run_dir/polish_antenna.rpt
route_clean $run_dir/polish_drc.rpt 2

# FILLER
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $fill_masters
global_connect
check_placement -verbose

save_stage final
write_def $run_dir/final.def
write_verilog $run_dir/final.v
