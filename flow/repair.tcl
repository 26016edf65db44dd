source flow/open.tcl
open_stage 9_stitch

# ELECTRICAL REPAIR
# Repair skips nets held by case analysis, so the scan and test enables are
# left free here to get their buffer trees.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# One tie cell per load, placed beside it: a shared tie drove the SRAMs' constant mask and data
# pins over their whole width, at a 4 ns slew.
set tie_library [get_name [get_property [lindex [get_lib_cells sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/HI
estimate_parasitics -placement
repair_design

# LEGALIZATION
# The legalizer treats the correlator's partial blockage as a hard one, so it
# goes once global placement has spread the band.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
# A tie cell abutting some cells breaks the npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# SUPPLIES
# Placement and repair buffers come without supply connections.
global_connect

report_design_area
save_stage 10_repair
write_def $run_dir/placed.def
