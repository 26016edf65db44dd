source flow/open.tcl
open_stage 11_cts

# PORT BUDGETS
# The port delays follow the built tree's mean arrival, so the constraints are
# read again once the clocks are propagated, and the parasitics after them
# because a port load set later is otherwise timed wrongly.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
foreach file $sdc_files { read_sdc $file }
estimate_parasitics -placement

# SCAN PATHS
# The enables are left free, so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

report_worst_slack -max
report_worst_slack -min

# ELECTRICAL REPAIR
# The wide clock gates moved to the root, so their enable nets are long now.
repair_design

# SETUP AND HOLD REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 3
    report_checks -path_delay min -scenes $scene -format end -group_path_count 3
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
save_stage 12_post_cts
