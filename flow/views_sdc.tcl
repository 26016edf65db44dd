source flow/views.tcl
read_spef $views_dir/bre_$corner.spef

# The port budgets are resolved against the routed tree, so the file holds
# the figures and reference registers that sign-off timed at this corner.
set mode $::env(MODE)
set ::clock_tree_built 1
foreach file [list constraints/$mode.sdc constraints/bre.sdc] { read_sdc $file }
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views_dir/bre_$mode.sdc
