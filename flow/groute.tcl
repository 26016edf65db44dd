source flow/open.tcl
open_stage 12_post_cts

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
foreach file $sdc_files { read_sdc $file }

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on any overflow.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_iterations 50 -congestion_report_file $run_dir/groute_congestion.rpt -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_clock_latency
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 3
    report_checks -path_delay min -scenes $scene -format end -group_path_count 3
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# ANTENNAS
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_antennas $diode_master -ratio_margin $antenna_margin -iterations 5
global_connect
check_placement -verbose

save_stage 13_groute
