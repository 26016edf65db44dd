set scenes slow
source flow/open.tcl
open_stage placed
estimate_parasitics -placement

# TIMING AT SS_100C_1V60
report_worst_slack -max > $run_dir/timing_wns.txt
report_tns -max > $run_dir/timing_tns.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > $run_dir/timing_groups.txt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} > $run_dir/timing_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $run_dir/electrical.txt
report_design_area > $run_dir/area.txt

# CONGESTION
set_global_routing_layer_adjustment met1-met5 0.2
global_route -allow_congestion -congestion_report_file $run_dir/congestion.rpt -verbose
