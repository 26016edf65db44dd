source flow/open.tcl
source flow/route_procs.tcl
open_stage 13_groute

# DETAILED ROUTE
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $trunk_layers
detailed_route -droute_end_iter $route_iterations -output_drc $run_dir/droute_drc.rpt -verbose 1
check_antennas -report_file $run_dir/antenna.rpt

# ANTENNAS
# Diodes go in here, ahead of extraction and of the ECO stage's repair, so that
# the repair sees their load. In run R3 they came after it, and buffers sized
# for the bare nets then drove up to 27 diodes with 3.4 ns of slew.
antenna_rounds 3 $run_dir/droute_drc.rpt
check_antennas -report_file $run_dir/droute_antenna.rpt
route_clean $run_dir/droute_drc.rpt 2

save_stage 14_droute
