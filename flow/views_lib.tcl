source flow/views.tcl
read_spef $views_dir/bre_$corner.spef

# CONSTRAINTS
# Port driving cells are dropped in this session only. write_timing_model
# would count the clock port's driver into every arc, and the top times its
# own drivers into the pin capacitance of the view.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
foreach file $sdc_files { read_sdc $file }
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name bre_${revision}_$corner -cell_name bre $views_dir/bre_$corner.lib
